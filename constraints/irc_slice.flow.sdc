# ============================================================================
# irc_slice.flow.sdc  --  slice constraints for layout, all modes
# ============================================================================
# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# core_clk, 860.16 MHz
create_clock -name core_clk -period 1162.574 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# scan_en and test_mode are left free, so that repair sees the shift and
# scan input paths beside the functional ones. The sign-off modes hold them
# by case analysis, and their port budgets for hold are the same.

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

# Every slice port is registered on both sides. The top's broadcast, credit and
# collector stages sit at the spine under each column, at most a 12 um channel
# and half of the 43 um spine from the slice edge, so the wire outside is about
# 35 um. Give the outside 40% of the period (465 ps) for the top's clock to
# output, that wire and the collector's merge, and keep 60% for the slice's own
# port buffers.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set spine_in     [get_ports {rst bcast_valid bcast_first bcast_last bcast_data[*] bcast_header[*] bcast_hold
                             res_pop cfg_diag_load[*] cfg_sketch_scale[*] scan_in[*]}]
set spine_out    [get_ports {cred_free[*] cred_paired res_pending res_valid res_last res_data[*] res_tag[*]
                             evt_result evt_floor evt_age_drop[*] evt_order_drop[*] scan_out[*]}]
set_input_delay  {*}$core_outside -max 465 $spine_in
set_input_delay  {*}$core_outside -min 0   $spine_in
set_output_delay {*}$core_outside -max 465 $spine_out
set_output_delay {*}$core_outside -min 0   $spine_out
