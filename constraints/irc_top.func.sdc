# ============================================================================
# irc_top.func.sdc  --  top level constraints, functional mode
# ============================================================================
# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core_clk, 860.16 MHz
create_clock -name core_clk -period 1162.574 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ctl_clk: the outside clock controller divides core_clk by two and drives this
# pin, rising on every second core_clk edge. Declaring it as a generated clock
# of core_clk times the register file's paths to and from the core as
# synchronous.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 [get_ports ctl_clk]
set_clock_uncertainty -setup 70 [get_clocks ctl_clk]
set_clock_uncertainty -hold  8  [get_clocks ctl_clk]

# link_clk, 390.625 MHz from the MAC, asynchronous to both
create_clock -name link_clk -period 2560 [get_ports link_clk]
set_clock_uncertainty -setup 77 [get_clocks link_clk]
set_clock_uncertainty -hold  8  [get_clocks link_clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Scan shift and the reset and clock gate bypasses are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Egress, core_clk, east edge
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set egress_in    [get_ports egr_ready]
set egress_out   [get_ports {egr_valid egr_last egr_data[*] egr_tag[*]}]
set_input_delay  {*}$core_outside -max 756 $egress_in
set_input_delay  {*}$core_outside -min 0   $egress_in
set_output_delay {*}$core_outside -max 756 $egress_out
set_output_delay {*}$core_outside -min 0   $egress_out

# ----------------------------------------------------------------------------
# Ingress AXI4-Stream, link_clk, west edge
# ----------------------------------------------------------------------------

set link_outside [at_mean_arrival link_clk]
set ingress_in   [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set ingress_out  [get_ports s_axis_tready]
set_input_delay  {*}$link_outside -max 1024 $ingress_in
set_input_delay  {*}$link_outside -min 0    $ingress_in
set_output_delay {*}$link_outside -max 1024 $ingress_out
set_output_delay {*}$link_outside -min 0    $ingress_out

# ----------------------------------------------------------------------------
# AXI4-Lite, ctl_clk, north edge
# ----------------------------------------------------------------------------

set ctl_outside  [at_mean_arrival ctl_clk]
set control_in   [get_ports {s_axil_awaddr[*] s_axil_araddr[*] s_axil_awvalid s_axil_wvalid
                             s_axil_bready s_axil_arvalid s_axil_rready s_axil_wdata[*] s_axil_wstrb[*]}]
set control_out  [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
                             s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*]}]
set_input_delay  {*}$ctl_outside -max 1046 $control_in
set_input_delay  {*}$ctl_outside -min 0    $control_in
set_output_delay {*}$ctl_outside -max 1046 $control_out
set_output_delay {*}$ctl_outside -min 0    $control_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin is asserted asynchronously and reaches only the first flop of
# its synchronizers, for core_rst_n and link_rst_n also those on the far side
# of the ingress FIFO, and the test-mode bypass gate, which case analysis
# blocks. A pin is held for at least 40 ns, so every such path is bounded by
# one link_clk period, the longest of the three, without hold.
set_max_delay 2560 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n link_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between link_clk and core_clk
# ----------------------------------------------------------------------------

# The ingress FIFO's Gray pointers cross into the first stage of an
# irc_sync_2ff. Bound each bit to one core_clk period, the shorter pointer
# update interval, so that no two bits of a pointer arrive a cycle apart.
# Hold has no meaning between unrelated clocks, so it is left out.
set write_pointer [get_cells -hierarchical *u_ingress_fifo.write_gray*]
set read_pointer  [get_cells -hierarchical *u_ingress_fifo.read_gray*]
set link_to_core  [get_pins -hierarchical *u_write_pointer_sync.stage1*/D]
set core_to_link  [get_pins -hierarchical *u_read_pointer_sync.stage1*/D]
set_max_delay 1162.574 -ignore_clock_latency -from $write_pointer -to $link_to_core
set_max_delay 1162.574 -ignore_clock_latency -from $read_pointer  -to $core_to_link
set_false_path -hold -from $write_pointer -to $link_to_core
set_false_path -hold -from $read_pointer  -to $core_to_link

# The core side reads a FIFO word only after the write pointer, written in the
# same link_clk edge, has passed its two synchronizer stages. Bound the word to
# the same period as the pointer, so that it settles before the pointer does.
set fifo_words [get_cells -hierarchical *u_ingress_fifo.entries*]
set_max_delay 1162.574 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------

# The tester drives scan_in and reads scan_out in scan mode only. In this mode
# they are static, so each is given half the period of the domain of its
# chain: chains 0 to 7 on core_clk (each holds one slice's chains), chain 8 on
# ctl_clk and chain 9 on link_clk.
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 581 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 581 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

set_input_delay  {*}$ctl_outside  -max 1163 [get_ports {scan_in[8]}]
set_input_delay  {*}$ctl_outside  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ctl_outside  -max 1163 [get_ports {scan_out[8]}]
set_output_delay {*}$ctl_outside  -min 0    [get_ports {scan_out[8]}]

set_input_delay  {*}$link_outside -max 1280 [get_ports {scan_in[9]}]
set_input_delay  {*}$link_outside -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$link_outside -max 1280 [get_ports {scan_out[9]}]
set_output_delay {*}$link_outside -min 0    [get_ports {scan_out[9]}]
