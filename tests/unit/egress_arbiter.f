rtl/common/irc_pkg.sv
rtl/top/irc_collector_stage.sv
rtl/top/irc_egress_arbiter.sv
rtl/top/irc_egress_fifo.sv
rtl/top/irc_skid_buffer.sv
rtl/top/irc_egress_out.sv
rtl/top/irc_result_path.sv
tests/unit/tb_result_source.sv
tests/unit/tb_egress_arbiter.sv
