# =============================================================================
# port_clocks.tcl  --  clock arrival at the port registers, one corner
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]

set corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/6_final.odb

# The driving cells name the slow library, which a fast session lacks, so
# the timer is left to take the cell from the corner's own library.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $source]
close $source
regsub -all {(set_driving_cell) -library \S+} $constraints {\1} constraints
set sdc $::env(OBJECTS_DIR)/port_clocks_$corner.sdc
set sink [open $sdc w]
puts -nonewline $sink $constraints
close $sink
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# Functional mode
# The flow's constraints leave the test pins free. Holding them, and the
# resets released, keeps the shift and reset bypass paths out of the fanout.
set held {}
foreach {pattern value} {scan_en 0 test_mode 0 *_rst_n 1 rst 0} {
  set ports [get_ports -quiet $pattern]
  if { [llength $ports] > 0 } {
    set_case_analysis $value $ports
    lappend held {*}[lmap port $ports { get_full_name $port }]
  }
}

set excluded [dict create]
foreach name [concat $held [lmap port [get_ports -quiet {scan_in* scan_out*}] { get_full_name $port }]] {
  dict set excluded $name 1
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set excluded [get_full_name $source] 1
  }
}

proc ports_left { ports } {
  global excluded
  set kept {}
  foreach port $ports {
    if { ![dict exists $excluded [get_full_name $port]] } {
      lappend kept $port
    }
  }
  return $kept
}

# First and last registers
# Endpoints are data pins and startpoints clock pins, so both are taken by
# their instance. Macros are left out, because their pins show only the
# arrival at the macro and not inside it.
proc instance_names { pins } {
  set names [dict create]
  foreach pin $pins {
    set instance [$pin instance]
    if { $instance != "NULL" && ![get_property $instance is_macro] } {
      dict set names [get_full_name $instance] 1
    }
  }
  return $names
}

set inputs  [ports_left [all_inputs]]
set outputs [ports_left [all_outputs]]
set first   [instance_names [get_fanout -from $inputs -endpoints_only -flat]]
set last    [instance_names [get_fanin -to $outputs -startpoints_only -flat]]

# Arrival table
proc statistics { values } {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr { $total + $value }]
  }
  return [list [lindex $sorted 0] [expr { $total / [llength $sorted] }] [lindex $sorted end]]
}

set lines {}
lappend lines "clock arrival at the port registers of [[ord::get_db_block] getName], corner $corner"
lappend lines [format "%-10s %-6s %-8s %9s %9s %9s %9s" clock corner group registers min_ps mean_ps max_ps]
set found 0
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach {group registers} [list inputs $first outputs $last] {
    set arrivals {}
    foreach pin $pins {
      if { ![dict exists $registers [get_full_name [$pin instance]]] } {
        continue
      }
      set arrival [clock_arrival $pin $clock $corner]
      if { $arrival != "" } {
        lappend arrivals $arrival
      }
    }
    if { [llength $arrivals] == 0 } {
      continue
    }
    incr found
    lassign [statistics $arrivals] least mean most
    lappend lines [format "%-10s %-6s %-8s %9d %9.1f %9.1f %9.1f" $clock $corner $group \
      [llength $arrivals] $least $mean $most]
  }
}

# Output data from the clock pin
# The latest arrival at each clock's outputs, counted from the edge at the
# clock pin: insertion delay, clock-to-output and the wire to the pin.
lappend lines ""
lappend lines [format "%-10s %-6s %-24s %9s" clock corner latest_output from_pin_ps]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  sta::redirect_string_begin
  report_checks -path_delay max -from [get_clocks $clock] -to $outputs -format end \
    -group_path_count 100000 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set latest ""
  set port ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> name required arrival slack] } {
      if { $latest == "" || $arrival > $latest } {
        set latest $arrival
        set port $name
      }
    }
  }
  if { $latest != "" } {
    lappend lines [format "%-10s %-6s %-24s %9.1f" $clock $corner $port $latest]
  }
}

# A level with port registers always has some, so an empty table means the
# discovery failed.
if { $found == 0 } {
  puts "port_clocks: no register found behind [llength $inputs] inputs and [llength $outputs] outputs"
  exit 1
}

set file [open $::env(PORT_CLOCKS_FILE) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
