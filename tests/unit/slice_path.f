rtl/common/irc_pkg.sv
rtl/common/irc_clock_gate.sv
rtl/common/irc_sram_128x64.sv
models/fakeram7_128x64.sv
tests/unit/ICGx1_ASAP7_75t_R.sv
rtl/slice/irc_site_buffer.sv
rtl/slice/irc_aligner.sv
rtl/slice/irc_pair_reader.sv
tests/unit/tb_slice_path.sv
