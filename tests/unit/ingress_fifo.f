rtl/common/irc_reset_sync.sv
rtl/common/irc_sync_2ff.sv
rtl/top/irc_reset_ctrl.sv
rtl/top/irc_ingress_fifo.sv
tests/unit/tb_ingress_fifo.sv
