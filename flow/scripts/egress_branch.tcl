# =============================================================================
# egress_branch.tcl  --  early clock branch to the egress registers
# =============================================================================

source [file join [file dirname [info script]] egress_registers.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Worst slack and latest arrival of the slow corner's paths
proc worst_ends { args } {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -corner slow -format end -group_path_count 100000 \
    -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set slack ""
  set arrival ""
  foreach line [split $text "\n"] {
    if { [regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> \
          required arrived late] } {
      set slack [expr { $slack == "" ? $late : min($slack, $late) }]
      set arrival [expr { $arrival == "" ? $arrived : max($arrival, $arrived) }]
    }
  }
  return [list $slack $arrival]
}

proc new_buffer { block master name input x y } {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# The egr_* registers launch into the 370 ps that the port leaves inside the
# top, so they are taken off the balanced tree and clocked from the core_clk
# pin by a short trunk down the central channel and east along the spine.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_master  [$db findMaster BUFx6f_ASAP7_75t_L]
set trunk_step   [expr { 120 * $dbu }]
set leaf_size    40

set egress [egress_registers $block]

set sum_x 0
set sum_y 0
foreach register $egress {
  lassign [$register getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr { $sum_x / [llength $egress] }]
set centre_y [expr { $sum_y / [llength $egress] }]

set root [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]

# Trunk: one buffer in the spine below the pin, then one a step to the east
set steps [expr { max(1, int(ceil(abs($centre_x - $pin_x) / double($trunk_step)))) }]
set input $root
for { set step 0 } { $step <= $steps } { incr step } {
  set x [expr { $pin_x + ($centre_x - $pin_x) * $step / double($steps) }]
  set trunk [new_buffer $block $trunk_master egress_clock_trunk$step $input $x $centre_y]
  set input [[$trunk findITerm Y] getNet]
}

# Leaves: the registers in bands of rows, a buffer at each band's centre
set ordered [lsort -integer -index 2 [lmap register $egress {
  lassign [$register getLocation] x y
  list $register $x $y
}]]
set old_leaves {}
set bands [expr { int(ceil([llength $ordered] / double($leaf_size))) }]
set size [expr { int(ceil([llength $ordered] / double($bands))) }]
for { set band 0 } { $band < $bands } { incr band } {
  set members [lrange $ordered [expr { $band * $size }] [expr { ($band + 1) * $size - 1 }]]
  set x 0
  set y 0
  foreach entry $members {
    incr x [lindex $entry 1]
    incr y [lindex $entry 2]
  }
  set leaf [new_buffer $block $leaf_master egress_clock_leaf$band $input \
    [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]]
  set leaf_net [[$leaf findITerm Y] getNet]
  foreach entry $members {
    set clock_pin [[lindex $entry 0] findITerm CLK]
    lappend old_leaves [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
}

# Leaves of the balanced tree that now drive nothing go.
foreach net [lsort -unique $old_leaves] {
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] == 0 } {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
puts [format "egress branch: %d registers, %d trunk buffers from (%.1f, %.1f) to (%.1f, %.1f), %d leaves" \
  [llength $egress] [expr { $steps + 1 }] [microns $pin_x] [microns $centre_y] [microns $centre_x] \
  [microns $centre_y] $bands]

# Figures against the port: under budgets that count from the tree's mean
# arrival, egr_ready reaches these registers through the enable tree and
# misses by about the time that the branch is early.
estimate_parasitics -placement
lassign [worst_ends -from [get_ports egr_ready]] ready_slack -
lassign [worst_ends -to [get_ports egr_*]] - port_arrival
puts [format "egress branch: egr_ready slack %.1f ps, egr_* arrival %.1f ps of %.1f at SS" \
  $ready_slack $port_arrival 371.6]
