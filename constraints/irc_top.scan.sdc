# ============================================================================
# irc_top.scan.sdc  --  top level constraints, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock pins at 100 MHz, in phase.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctl_clk  -period 10000 [get_ports ctl_clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk ctl_clk link_clk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk ctl_clk link_clk}]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Shift with the reset synchronizers bypassed and the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Ports on core_clk: egress, scan chains 0 to 7 and core reset
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set core_in      [get_ports {egr_ready core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out     [get_ports {egr_valid egr_last egr_data[*] egr_tag[*] scan_out[0] scan_out[1] scan_out[2]
                             scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 3000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out

# ----------------------------------------------------------------------------
# Ports on link_clk: ingress, scan chain 9 and link reset
# ----------------------------------------------------------------------------

set link_outside [at_mean_arrival link_clk]
set link_in      [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast link_rst_n scan_in[9]}]
set link_out     [get_ports {s_axis_tready scan_out[9]}]
set_input_delay  {*}$link_outside -max 3000 $link_in
set_input_delay  {*}$link_outside -min 0    $link_in
set_output_delay {*}$link_outside -max 3000 $link_out
set_output_delay {*}$link_outside -min 0    $link_out

# ----------------------------------------------------------------------------
# Ports on ctl_clk: AXI4-Lite, scan chain 8 and control reset
# ----------------------------------------------------------------------------

set ctl_outside  [at_mean_arrival ctl_clk]
set control_in   [get_ports {s_axil_awaddr[*] s_axil_araddr[*] s_axil_awvalid s_axil_wvalid
                             s_axil_bready s_axil_arvalid s_axil_rready s_axil_wdata[*] s_axil_wstrb[*]
                             ctl_rst_n scan_in[8]}]
set control_out  [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
                             s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*] scan_out[8]}]
set_input_delay  {*}$ctl_outside -max 3000 $control_in
set_input_delay  {*}$ctl_outside -min 0    $control_in
set_output_delay {*}$ctl_outside -max 3000 $control_out
set_output_delay {*}$ctl_outside -min 0    $control_out

# ----------------------------------------------------------------------------
# Crossings between link_clk and core_clk
# ----------------------------------------------------------------------------

# Functional paths stay timed in shift, and the link and core trees are not
# balanced against each other. Keep the functional bounds on the ingress FIFO's
# pointer synchronizers and words, and leave out hold across the two trees.
set write_pointer [get_cells -hierarchical *u_ingress_fifo.write_gray*]
set read_pointer  [get_cells -hierarchical *u_ingress_fifo.read_gray*]
set link_to_core  [get_pins -hierarchical *u_write_pointer_sync.stage1*/D]
set core_to_link  [get_pins -hierarchical *u_read_pointer_sync.stage1*/D]
set fifo_words   [get_cells -hierarchical *u_ingress_fifo.entries*]
set_max_delay 1162.574 -ignore_clock_latency -from $write_pointer -to $link_to_core
set_max_delay 1162.574 -ignore_clock_latency -from $read_pointer  -to $core_to_link
set_max_delay 1162.574 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $write_pointer -to $link_to_core
set_false_path -hold -from $read_pointer  -to $core_to_link
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
