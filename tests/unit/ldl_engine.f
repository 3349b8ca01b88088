rtl/common/irc_pkg.sv
rtl/slice/irc_ldl_sched_pkg.sv
rtl/slice/irc_pivot_recip.sv
rtl/slice/irc_cmul.sv
rtl/slice/irc_matrix_store.sv
rtl/slice/irc_ldl_engine.sv
tests/unit/tb_irc_ldl_engine.sv
