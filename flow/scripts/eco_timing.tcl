# =============================================================================
# eco_timing.tcl  --  hold and setup repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set report [open $::env(ECO_RESULTS_DIR)/7_eco.partial w]

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# Placement estimates stand for the nets that the repair adds or splits; the
# extracted files then override every net that they hold. The sign-off
# extraction is taken where the make rule found one of this very layout.
set corner_names {slow SS fast FF typical TT}
estimate_parasitics -placement
proc read_parasitics { } {
  foreach corner $::env(CORNERS) {
    if { $::env(ECO_PARASITICS) != "" } {
      set spef $::env(ECO_PARASITICS)/[dict get $::corner_names $corner].spef
    } else {
      set spef $::env(RESULTS_DIR)/6_final.spef
    }
    puts $::report "parasitics $corner $spef"
    read_spef -corner $corner $spef
  }
}
read_parasitics

# Port budgets count from the routed tree's mean arrival, so the constraints
# are read here and not with the database: read_sdc adds to what stands. A
# load that they set after the parasitics is timed wrongly until these are
# read again.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics
report_parasitic_annotation

# -----------------------------------------------------------------------------
# Slack before
# -----------------------------------------------------------------------------

proc worst_slacks { } {
  set slacks {}
  foreach corner $::env(CORNERS) {
    dict set slacks $corner setup [worst_slack -max -corner $corner]
    dict set slacks $corner hold  [worst_slack -min -corner $corner]
  }
  return $slacks
}

proc print_slacks { title slacks } {
  dict for {corner values} $slacks {
    set line [format "%-8s %-8s setup %8.1f ps  hold %8.1f ps" $title $corner \
      [dict get $values setup] [dict get $values hold]]
    puts $line
    puts $::report $line
  }
}

# The report is complete only at the end, so that make can tell a finished
# stage from one that stopped on an error.
proc finish_report { } {
  close $::report
  file rename -force $::env(ECO_RESULTS_DIR)/7_eco.partial $::env(ECO_RESULTS_DIR)/7_eco.rpt
}

set before [worst_slacks]
print_slacks before $before

set setup_fails 0
set hold_fails  0
dict for {corner values} $before {
  if { [dict get $values setup] < 0 } { set setup_fails 1 }
  if { [dict get $values hold] < 0 }  { set hold_fails 1 }
}

# Inputs that meet logic with no buffer between. Setup repair can take out a
# port's buffer along with those on its paths.
set bare_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
       || [$bterm getName] in $::env(ECO_STATIC_INPUTS) } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend bare_inputs $bterm
      break
    }
  }
}
puts $report "[llength $bare_inputs] inputs without a buffer: [lmap bterm $bare_inputs { $bterm getName }]"

if { !$setup_fails && !$hold_fails && [llength $bare_inputs] == 0 } {
  puts $report "unchanged"
  finish_report
  exit
}

report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Each instance's master, place and pin nets, to find what the repair touched
set masters {}
set places  {}
set pins    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set places  $name [$inst getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set pins $name [[$iterm getMTerm] getName] [$net getName]
    }
  }
}

remove_fillers
global_route -start_incremental

foreach bterm $bare_inputs {
  set box  [$bterm getBBox]
  set name [regsub -all {\W+} [$bterm getName] _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] -buffer_name input_$name \
    -net_name input_$name -location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
                                          [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Only the ends under the hold margin are repaired, and no neighbour is made
# smaller to give the new cells room: each resized cell is legalized and its
# nets rerouted. Padding kept in hand at every end resized over 700 cells of
# the slice for one end that missed by 2 ps.
if { $setup_fails } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
}
if { $hold_fails } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -setup_margin 0 -skip_size_down \
    -skip_cell_moves -skip_placing_again
}

# New and resized cells are legalized; every other cell is locked in place.
set added   {}
set resized {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    dict set added $name 1
  } elseif { [dict get $masters $name] != [[$inst getMaster] getName] } {
    dict set resized $name 1
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, removed, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr { [dict exists $added $name] || [dict exists $resized $name]
                      || [$inst getLocation] != [dict get $places $name] }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { $changed } {
      dict set touched [$net getName] 1
    } elseif { ![dict exists $pins $name $pin] || [dict get $pins $name $pin] != [$net getName] } {
      dict set touched [$net getName] 1
      if { [dict exists $pins $name $pin] } {
        dict set touched [dict get $pins $name $pin] 1
      }
    }
  }
}
dict for {name pin_nets} $pins {
  if { [$block findInst $name] == "NULL" } {
    foreach net [dict values $pin_nets] {
      dict set touched $net 1
    }
  }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set counts [format "%d cells added, %d resized, %d nets rerouted" [dict size $added] [dict size $resized] $rerouted]
puts $counts

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  error "[llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

print_slacks repaired [worst_slacks]
puts $report $counts

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
puts $report "changed"
finish_report
