# =============================================================================
# macro_place.tcl  --  macros and row cuts from the floorplan plan
# =============================================================================

source $::env(WORK_HOME)/floorplan/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros by name pattern
foreach entry $floorplan_macros {
  lassign $entry role pattern master x y orient
  set hits {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp -- $pattern [$inst getName]] } {
      lappend hits $inst
    }
  }
  if { [llength $hits] != 1 } {
    utl::error FLW 1 "$role: pattern $pattern matches [llength $hits] instances of $master"
  }
  set inst [lindex $hits 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-14s %-40s %-3s %9.3f %9.3f %9.3f %9.3f" $role [$inst getName] $orient \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# Every macro must have a place in the plan.
foreach inst [$block getInsts] {
  if { [$inst isBlock] && ![$inst isFixed] } {
    utl::error FLW 2 "macro [$inst getName] has no place in the floorplan"
  }
}

# Channels carry wires only: the rows there are removed, so that no cell,
# tap or end cap lands in them.
foreach entry $floorplan_row_cuts {
  lassign $entry name x0 y0 x1 y1
  set removed 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if { [$bbox xMin] >= round($x0 * $dbu) && [$bbox xMax] <= round($x1 * $dbu) &&
         [$bbox yMin] >= round($y0 * $dbu) && [$bbox yMax] <= round($y1 * $dbu) } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "row cut $name $x0 $y0 $x1 $y1: $removed rows"
}
