# =============================================================================
# grt_hold_clocks.tcl  --  wider hold uncertainty for the global route repair
# =============================================================================

# Each entry of GRT_HOLD_UNCERTAINTY, clock:ps, sets that clock's hold
# uncertainty for the repair at global route only; grt_constraints.tcl reads
# the constraints again before the stage is saved.
foreach entry $::env(GRT_HOLD_UNCERTAINTY) {
  lassign [split $entry :] clock value
  set_clock_uncertainty -hold $value [get_clocks $clock]
  puts "hold uncertainty of $clock for the repair: $value"
}
