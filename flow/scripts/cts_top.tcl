# =============================================================================
# cts_top.tcl  --  egress clock and ctl_clk root delay
# =============================================================================

source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]

# Delay cells after a net's driver, one at a time, until the measured value
# reaches the target or the next cell would overshoot it by more than it
# falls short. The cells go where they will stay, since the wires that they
# drive are most of what they add.
proc add_delay_cells { net master location target measure } {
  set value [uplevel #0 $measure]
  set step 0.0
  set count 0
  while { $value < $target && $count < 24 && ($count == 0 || $target - $value > $step / 2) } {
    insert_buffer -buffer_cell $master -net $net -location $location -buffer_name ${net}_delay \
      -net_name ${net}_delay
    estimate_parasitics -placement
    set next [uplevel #0 $measure]
    set step [expr { $next - $value }]
    set value $next
    incr count
  }
  return [list $count $value]
}

# Port budgets count from the tree's mean arrival: the constraints are read
# again before anything is measured against them.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Egress registers
# -----------------------------------------------------------------------------

# With EGRESS_CLOCK = early the egr_* registers leave the balanced tree for a
# short branch from the pin, for budgets that count from the clock pin.
# Against the tree's mean arrival, as the functional constraints give them,
# that branch fails egr_ready's setup and the outputs' hold, so by default
# the registers stay on the tree.
if { [env_var_equals EGRESS_CLOCK early] } {
  source [file join [file dirname [info script]] egress_branch.tcl]
}

# -----------------------------------------------------------------------------
# ctl_clk root delay
# -----------------------------------------------------------------------------

# ctl_clk reaches the register file only, so its tree is short beside
# core_clk's. A chain of delay cells at its root brings ctl_clk's arrival at
# the registers that cross between the two up to core_clk's, so that hold on
# those paths needs no buffer per bit. By the extracted wires of four runs,
# core_clk's arrival at these registers came 42 to 51 ps earlier at SS than
# by the estimate here, and ctl_clk's 3 to 17 ps earlier, so the chain aims
# that much below core_clk's estimate.
lassign [crossing_registers ctl_clk core_clk] ctl_out core_in
lassign [crossing_registers core_clk ctl_clk] core_out ctl_in
set core_crossing [lsort -unique [concat $core_in $core_out]]
set ctl_crossing  [lsort -unique [concat $ctl_out $ctl_in]]

# The chain stands beside the root buffer of the ctl_clk tree, in the spine.
set ctl_root  [[$block findBTerm ctl_clk] getNet]
set root_buffer ""
foreach iterm [$ctl_root getITerms] {
  if { [$iterm isInputSignal] } {
    set root_buffer [$iterm getInst]
  }
}
lassign [$root_buffer getLocation] x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

set core_mean [mean_arrival $core_crossing core_clk slow]
set ctl_start [mean_arrival $ctl_crossing ctl_clk slow]
set estimate_bias 35.0
lassign [add_delay_cells [$ctl_root getName] HB4xp67_ASAP7_75t_L $location [expr { $core_mean - $estimate_bias }] \
  [list mean_arrival $ctl_crossing ctl_clk slow]] added ctl_mean
puts [format "ctl_clk root delay: %d cells, %d core and %d ctl crossing registers, arrival %.1f and %.1f (from %.1f) ps at SS" \
  $added [llength $core_crossing] [llength $ctl_crossing] $core_mean $ctl_mean $ctl_start]

# Repair keeps the hand-built branch and chain.
set_dont_touch [lmap inst [$block getInsts] {
  expr { [regexp {^(egress_clock|ctl_clk)} [$inst getName]] ? [$inst getName] : [continue] }
}]

source [file join [file dirname [info script]] cts_repair.tcl]
