# =============================================================================
# cts_repair.tcl  --  macro clocks back on the tree, then repair
# =============================================================================

set block [ord::get_db_block]

# Macro clock pins on the register tree: each gets a copy of the leaf buffer
# of its nearest register, fed from that leaf's input. On the leaf itself the
# 25 fF pin and its wire slowed the edges of the leaf's registers to 100 ps.
foreach entry $::macro_clock_pins {
  lassign $entry name pin register
  set leaf_net [[[$block findInst $register] findITerm CLK] getNet]
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [$iterm getInst]
    }
  }
  set macro_pin [[$block findInst $name] findITerm $pin]
  set box [$macro_pin getBBox]
  set label [regsub -all {\W+} "${name}_$pin" _]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$label]
  set net [odb::dbNet_create $block clknet_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  puts "macro clock $name/$pin on [$buffer getName], beside [$leaf getName]"
}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_tns
report_wns
