# =============================================================================
# write_mode_sdc.tcl  --  one mode's constraints resolved, with their slack
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] handoff_figures.tcl]
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# The port budgets count from the mean clock arrival at the one corner
# loaded, as in the sign-off run of that corner. The parasitics are read again
# after the constraints, as a load set after them is not timed until then.
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODE_SPEF)

handoff_figures reference $::env(MODE_NAME) $::env(MODE_FIGURES)
set written $::env(MODE_SDC_OUT).pins
write_sdc -no_timestamp $written

# Port delays as numbers
# Each port delay counts from the clock at a reference register's clock pin,
# and the timer gives back the spread of the clock path that a port's
# register shares with that pin. Each delay is therefore set once as a plain
# number and moved by the change in its port's worst slack, so that the file
# needs no register of the layout and times every port as before.
proc port_slack { port kind edge } {
  set option [expr { $kind == "input" ? "-from" : "-to" }]
  set paths [find_timing_paths $option $port -path_delay $edge -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set source [open $written]
set lines [split [read $source] "\n"]
close $source
set resolved {}
set count 0
foreach line $lines {
  if { [regexp {^set_(input|output)_delay (-?[0-9.]+) (-clock \[get_clocks \{\S+\}\]) -(min|max) (.*)-reference_pin \[get_pins \{\S+\}\] (.*\[get_ports \{(\S+)\}\])$} \
          $line -> kind value clock edge middle rest name] } {
    set port [get_ports $name]
    set before [port_slack $port $kind $edge]
    set clock_name [lindex [regexp -inline {\{(\S+)\}} $clock] 1]
    unset_${kind}_delay -clock [get_clocks $clock_name] -$edge $port
    eval "set_${kind}_delay $value $clock -$edge $middle$rest"
    set after [port_slack $port $kind $edge]
    if { $before == "" || $after == "" } {
      error "write_mode_sdc: no timed path through $name for: $line"
    }
    set shift [expr { $edge == "max" ? $after - $before : $before - $after }]
    set line [format "set_%s_delay %.4f %s -%s %s%s" $kind [expr { $value + $shift }] $clock $edge $middle $rest]
    unset_${kind}_delay -clock [get_clocks $clock_name] -$edge $port
    eval $line
    incr count
  } elseif { [string match "*-reference_pin*" $line] } {
    error "write_mode_sdc: unresolved reference pin in: $line"
  }
  lappend resolved $line
}
set sink [open $::env(MODE_SDC_OUT) w]
puts -nonewline $sink [join $resolved "\n"]
close $sink
file delete $written
puts "write_mode_sdc: $count port delays resolved to numbers"
