# =============================================================================
# pin_constraints.tcl  --  port sides by interface prefix
# =============================================================================

source $::env(WORK_HOME)/floorplan/floorplan.tcl

set block [ord::get_db_block]

proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set base [lindex [split $name {[}] 0]
    foreach pattern $patterns {
      if { [string match $pattern $base] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Fixed pins
foreach entry $floorplan_fixed_pins {
  lassign $entry name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Interface regions
foreach entry $floorplan_pin_groups {
  lassign $entry group side begin end patterns
  set names [ports_matching $block $patterns]
  if { [llength $names] == 0 } {
    utl::error FLW 3 "pin group $group matches no port"
  }
  set_io_pin_constraint -pin_names $names -region $side:$begin-$end
  puts [format "pins %-8s %-6s %9.3f %9.3f %4d" $group $side $begin $end [llength $names]]
}
