rtl/common/irc_pkg.sv
rtl/common/irc_clock_gate.sv
tests/unit/ICGx1_ASAP7_75t_R.sv
rtl/slice/irc_xcov_array.sv
tests/unit/tb_irc_xcov_array.sv
