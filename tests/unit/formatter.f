rtl/common/irc_pkg.sv
rtl/common/irc_clock_gate.sv
tests/unit/ICGx1_ASAP7_75t_R.sv
rtl/slice/irc_formatter.sv
tests/unit/tb_formatter.sv
