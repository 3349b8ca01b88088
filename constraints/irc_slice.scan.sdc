# ============================================================================
# irc_slice.scan.sdc  --  slice constraints, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# core_clk from the tester, 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Shift with the clock gates open.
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
# Spine ports, core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set spine_in     [get_ports {rst bcast_valid bcast_first bcast_last bcast_data[*] bcast_header[*] bcast_hold
                             res_pop cfg_diag_load[*] cfg_sketch_scale[*] scan_in[*]}]
set spine_out    [get_ports {cred_free[*] cred_paired res_pending res_valid res_last res_data[*] res_tag[*]
                             evt_result evt_floor evt_age_drop[*] evt_order_drop[*] scan_out[*]}]
set_input_delay  {*}$core_outside -max 3000 $spine_in
set_input_delay  {*}$core_outside -min 0    $spine_in
set_output_delay {*}$core_outside -max 3000 $spine_out
set_output_delay {*}$core_outside -min 0    $spine_out
