rtl/common/irc_pkg.sv
rtl/slice/irc_pivot_recip.sv
tests/unit/tb_irc_pivot_recip.sv
