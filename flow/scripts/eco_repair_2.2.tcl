# =============================================================================
# eco_repair_2.2.tcl  --  slew and hold repair on the routed, patched database
# =============================================================================

# The patch stage repairs on placement estimates, before its wires exist.
# This stage times the routed patch with its own extraction and repairs what
# that finds: slew over the limit less ECO_SLEW_MARGIN percent, and hold
# under ECO_HOLD_MARGIN ps. Every cell of the patched database keeps its
# master and its place, so that the cells of the released layout stay as
# they were; repair may only add buffers, on any net but a clock's, and the
# new buffers are legalized around the locked cells.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set report [open $::env(ECO_RESULTS_DIR)/7_repair.partial w]

proc log { line } {
  puts $line
  puts $::report $line
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The extraction of the patched layout stands for every net that keeps its
# wires, placement estimates for the nets that the repair adds or splits.
estimate_parasitics -placement
proc read_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

proc worst_slacks { title } {
  foreach corner $::env(CORNERS) {
    log [format "%-8s %-8s setup %8.1f ps  hold %8.1f ps" $title $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

worst_slacks routed
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 10 -format end

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

set masters {}
set places  {}
set pins    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  }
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

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# No cell of the patched database may be resized or removed; nets may take
# buffers.
set frozen {}
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -setup_margin 0 -skip_size_down \
  -skip_cell_moves -skip_placing_again
foreach inst $frozen {
  $inst setDoNotTouch 0
}

# The repair shifts some drivers towards their new buffers; each such cell
# goes back to its place, and the buffers are legalized around it.
set restored {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [$inst getLocation] != [dict get $places $name] } {
    $inst setLocation {*}[dict get $places $name]
    lappend restored $name
  }
}
log "repair: [llength $restored] cells of the patched database put back: [lrange $restored 0 9]"

# -----------------------------------------------------------------------------
# Legalization of the new buffers
# -----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    continue
  }
  if { [$inst getLocation] != [dict get $places $name] } {
    incr moved
  }
  if { [[$inst getMaster] getName] != [dict get $masters $name] } {
    incr resized
  }
}
if { $moved || $resized } {
  error "the repair moved $moved and resized $resized cells of the patched database"
}
foreach name [dict keys $masters] {
  if { [$block findInst $name] == "NULL" } {
    error "the repair removed $name"
  }
}

# -----------------------------------------------------------------------------
# Routing of the nets that the repair touched
# -----------------------------------------------------------------------------

set touched {}
set added   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  set new [expr { ![dict exists $masters $name] }]
  if { $new } {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { $new } {
      dict set touched [$net getName] 1
    } elseif { ![dict exists $pins $name $pin] || [dict get $pins $name $pin] != [$net getName] } {
      dict set touched [$net getName] 1
      if { [dict exists $pins $name $pin] } {
        dict set touched [dict get $pins $name $pin] 1
      }
    }
  }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
set counts [format "repair: %d buffers added, %d nets rerouted" $added $rerouted]
log $counts

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/7_repair_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/7_repair_antennas.log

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

estimate_parasitics -global_routing
worst_slacks repaired
report_check_types -max_slew -max_capacitance -violators

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [$inst getLocation] != [dict get $places $name] } {
    error "$name moved on the way to the fill"
  }
}

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
close $report
file rename -force $::env(ECO_RESULTS_DIR)/7_repair.partial $::env(ECO_RESULTS_DIR)/7_repair.rpt
