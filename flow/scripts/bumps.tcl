# =============================================================================
# bumps.tcl  --  supply bump sites on the M9 mesh, drop at them
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Bumps stand in rows BUMP_PITCH apart, on the M9 strap pairs nearest that
# pitch along the rows, VDD and VSS in a checkerboard. A bump is a 16 um pad
# and feeds its strap at four points under the pad.
set row_pitch $::env(BUMP_PITCH)
set pad       16.0
set feeds     {-6.0 -2.0 2.0 6.0}

proc strap_centres { net layer } {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == $layer
           && [$box getDY] > [$box getDX] } {
        lappend centres [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set straps [dict create VDD [strap_centres [$block findNet VDD] M9] VSS [strap_centres [$block findNet VSS] M9]]
set die [$block getDieArea]
set die_low  [expr { [$die yMin] / double($dbu) }]
set die_high [expr { [$die yMax] / double($dbu) }]
set rows [expr { int(floor(($die_high - $die_low) / $row_pitch)) }]
set first [expr { $die_low + (($die_high - $die_low) - ($rows - 1) * $row_pitch) / 2 }]
set pairs [expr { min([llength [dict get $straps VDD]], [llength [dict get $straps VSS]]) }]
set strap_pitch [expr { ([lindex [dict get $straps VDD] 1] - [lindex [dict get $straps VDD] 0]) / double($dbu) }]
set step [expr { max(1, round($row_pitch / $strap_pitch)) }]

set sites [open $::env(BUMP_FILE) w]
puts $sites "# net, layer, x_um, y_um: feed points under the supply bumps of irc_top"
set sources [dict create VDD {} VSS {}]
set count [dict create VDD 0 VSS 0]
for { set row 0 } { $row < $rows } { incr row } {
  set y [expr { $first + $row * $row_pitch }]
  for { set column 0 } { $step * $column < $pairs } { incr column } {
    set net [expr { ($row + $column) % 2 ? "VSS" : "VDD" }]
    set x [expr { [lindex [dict get $straps $net] [expr { $step * $column }]] / double($dbu) }]
    dict lappend sources $net [format "%.3f, %.3f, %.1f" $x $y $pad]
    dict incr count $net
    foreach offset $feeds {
      puts $sites [format "%s, M9, %.3f, %.3f" $net $x [expr { $y + $offset }]]
    }
  }
}
close $sites
puts "bumps: [dict get $count VDD] VDD and [dict get $count VSS] VSS, $rows rows, written to $::env(BUMP_FILE)"

# Hardened blocks have no power in their views: BLOCK_POWER_W gives each
# master's, master:watts.
foreach entry $::env(BLOCK_POWER_W) {
  lassign [split $entry :] master watts
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner slow
    }
  }
}

# Static drop of each rail fed at its bumps, at the slow corner
foreach {net volts} [list VDD $::env(VOLTAGE) VSS 0.0] {
  set source_file $::env(OBJECTS_DIR)/bumps_$net.src
  set file [open $source_file w]
  foreach line [dict get $sources $net] {
    puts $file "$line, $volts"
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -corner slow -vsrc $source_file
}
