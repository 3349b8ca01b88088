# =============================================================================
# eco_patch.tcl  --  functional patch on the routed top
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)

set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(ECO_RESULTS_DIR)/7_patch.partial w]
set escape {[ \\[ ] \\]}

proc log { line } {
  puts $line
  puts $::report $line
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    set inst [$::block findInst [string map $::escape $name]]
  }
  if { $inst == "NULL" } {
    error "no instance $name in the routed database"
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [$::block findNet [string map $::escape $name]]
  }
  if { $net == "NULL" } {
    error "no net $name in the routed database"
  }
  return $net
}

proc patch_net { reference } {
  lassign $reference kind name
  if { $kind == "old" } {
    return [find_net $name]
  }
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# Each instance's master, place and pin nets, to find what the patch touched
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
# Netlist edits
# -----------------------------------------------------------------------------

# The changed registers take their new next state and the new cells come in
# before the sweep, since they read some nets of the swept cells.
foreach entry $patch_rewire {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}

set added_registers {}
foreach entry $patch_cells {
  lassign $entry name master_name clock connections
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [string map $escape $name]]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  if { $clock != "" } {
    lappend added_registers [list $inst $clock]
  }
}

set removed_nets {}
foreach name $patch_remove {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set removed_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Nets that the sweep left without a driver or a load
set deleted_nets 0
foreach name [dict keys $removed_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set iterms [llength [$net getITerms]]
  set bterms [llength [$net getBTerms]]
  if { $bterms == 0 && $iterms <= 1 } {
    if { $iterms == 1 } {
      error "swept net $name still connects [[[lindex [$net getITerms] 0] getInst] getName]"
    }
    odb::dbNet_destroy $net
    incr deleted_nets
  }
}

# The new logic takes the fastest threshold from the start, as the repair
# may not move cells to shorten the new carry chains.
foreach entry $patch_cells {
  set inst [find_inst [lindex $entry 0]]
  set master_name [[$inst getMaster] getName]
  if { [lindex $entry 2] == "" && ![string match *_SL $master_name] } {
    $inst swapMaster [$db findMaster [regsub {_(R|L)$} $master_name _SL]]
  }
}

log [format "patch: %d cells added, %d removed, %d registers rewired, %d nets deleted" \
  [llength $patch_cells] [llength $patch_remove] [llength $patch_rewire] $deleted_nets]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# A new cell that connects to 1.0 cells stands at the mean of their pins. The
# others take the mean of their neighbours by repeated averaging: averaging
# them all drew the patch into one crowded spot. A new register follows its
# output alone. Its input has the whole cycle, while its output starts the
# counters' carry chains, which need the cycle.
set added_insts {}
foreach entry $patch_cells {
  lappend added_insts [find_inst [lindex $entry 0]]
}

proc pin_center { iterm } {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc input_of_register { iterm } {
  return [expr { [[$iterm getMTerm] getName] != "QN" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] }]
}

set position {}
foreach inst $added_insts {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [input_of_register $iterm] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [dict exists $masters [[$other getInst] getName]] } {
        lassign [pin_center $other] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    set core [$block getCoreArea]
    dict set position [$inst getName] [list [expr { ([$core xMin] + [$core xMax]) / 2 }] \
                                             [expr { ([$core yMin] + [$core yMax]) / 2 }] 0]
  } else {
    dict set position [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $count]
  }
}

for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $added_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [input_of_register $iterm] } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if { $other_inst == $inst } {
          continue
        }
        if { [dict exists $position $other_name] } {
          lassign [dict get $position $other_name] x y
        } else {
          lassign [pin_center $other] x y
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 && [lindex [dict get $position [$inst getName]] 2] == 0 } {
      dict set position [$inst getName] [list [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }] 0]
    }
  }
}

foreach inst $added_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Every 1.0 cell is locked while the new ones are legalized around it.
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [$inst getLocation] != [dict get $places $name] } {
    incr moved
  }
}
if { $moved } {
  error "$moved cells of the routed database moved"
}

# -----------------------------------------------------------------------------
# Clock and scan of the new registers
# -----------------------------------------------------------------------------

# The flow's extraction of the released layout stands for every net that
# kept its wires, placement estimates for the others.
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

# The new registers of a clock hang on the leaf buffers below one buffer of
# the level above, at most ECO_LEAF_LOAD new sinks on one leaf, each on the
# nearest of these leaves. Launch and capture then share the tree down to
# that buffer. Nearest leaves alone spread a new counter over 70 ps of
# derated clock that reconvergence removal does not credit, which its carry
# chain could not take.
set leaves {}
foreach net [$block getNets] {
  if { [regexp {^clknet_leaf_\d+_(\w+)$} [$net getName] -> leaf_clock] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set parent ""
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            set parent [[$input getNet] getName]
          }
        }
        dict lappend leaves $leaf_clock [concat $net [pin_center $iterm] $parent]
      }
    }
  }
}

set count {}
set sum_x {}
set sum_y {}
foreach entry $added_registers {
  lassign $entry inst clock
  lassign [pin_center [lindex [$inst getITerms] 0]] x y
  dict incr count $clock
  dict incr sum_x $clock $x
  dict incr sum_y $clock $y
}

set parents {}
dict for {clock number} $count {
  set center_x [expr { [dict get $sum_x $clock] / $number }]
  set center_y [expr { [dict get $sum_y $clock] / $number }]
  set groups {}
  foreach leaf [dict get $leaves $clock] {
    dict lappend groups [lindex $leaf 3] $leaf
  }
  set best ""
  set best_distance 0
  dict for {parent group} $groups {
    if { [llength $group] * $::env(ECO_LEAF_LOAD) < $number } {
      continue
    }
    set group_x 0
    set group_y 0
    foreach leaf $group {
      set group_x [expr { $group_x + [lindex $leaf 1] }]
      set group_y [expr { $group_y + [lindex $leaf 2] }]
    }
    set distance [expr { abs($group_x / [llength $group] - $center_x) + abs($group_y / [llength $group] - $center_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $parent
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no buffer of $clock has leaves for $number new registers"
  }
  dict set parents $clock $best
  log [format "clock %s: %d new registers below %s (%d leaves, %.1f um from their centre)" $clock $number $best \
    [llength [dict get $groups $best]] [ord::dbu_to_microns $best_distance]]
}

# Distance from a point to the nearest sink of a leaf net
proc leaf_distance { net x y } {
  set best -1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [pin_center $iterm] sink_x sink_y
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $best < 0 || $distance < $best } {
        set best $distance
      }
    }
  }
  return $best
}

# A register farther than ECO_LEAF_REACH um from every sink below the chosen
# buffer, such as one that samples a port, takes the leaf nearest to it.
set leaf_load {}
proc nearest_leaf { clock inst } {
  lassign [pin_center [lindex [$inst getITerms] 0]] x y
  set reach [ord::microns_to_dbu $::env(ECO_LEAF_REACH)]
  foreach scope {parent any} {
    set best ""
    set best_distance 0
    foreach leaf [dict get $::leaves $clock] {
      lassign $leaf net driver_x driver_y parent
      if { $scope == "parent" && $parent != [dict get $::parents $clock] } {
        continue
      }
      if { [dict exists $::leaf_load [$net getName]] && [dict get $::leaf_load [$net getName]] >= $::env(ECO_LEAF_LOAD) } {
        continue
      }
      set distance [leaf_distance $net $x $y]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best != "" && ($scope == "any" || $best_distance <= $reach) } {
      break
    }
  }
  dict incr ::leaf_load [$best getName]
  log [format "  %s on %s, %.1f um from its nearest sink" [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  return $best
}

foreach entry $added_registers {
  lassign $entry inst clock
  [$inst findITerm CLK] connect [nearest_leaf $clock $inst]
}
log "clock leaves: [dict size $leaf_load] leaf nets take [llength $added_registers] new registers"

# The new registers join a chain of their clock ahead of the old register of
# that clock nearest to them, in nearest-neighbour order, and take its scan
# enable.
if { [llength $added_registers] == 0 } {
  log "scan: no new registers"
} else {
  set sum_x 0
  set sum_y 0
  foreach entry $added_registers {
    lassign [pin_center [lindex [[lindex $entry 0] getITerms] 0]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set center_x [expr { $sum_x / [llength $added_registers] }]
  set center_y [expr { $sum_y / [llength $added_registers] }]
  set clock [lindex $added_registers 0 1]

  set target ""
  set target_distance 0
  foreach inst [$block getInsts] {
    if { ![dict exists $masters [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net == "NULL" || ![string match "clknet_leaf_*_$clock" [$clock_net getName]] } {
      continue
    }
    lassign [pin_center [$inst findITerm CLK]] x y
    set distance [expr { abs($x - $center_x) + abs($y - $center_y) }]
    if { $target == "" || $distance < $target_distance } {
      set target $inst
      set target_distance $distance
    }
  }

  set scan_in     [[$target findITerm SI] getNet]
  set scan_enable [[$target findITerm SE] getNet]
  set previous    $scan_in
  lassign [pin_center [$target findITerm SI]] here_x here_y
  set pending [lmap entry $added_registers { lindex $entry 0 }]
  set order {}
  while { [llength $pending] } {
    set best_index 0
    set best_distance -1
    set index 0
    foreach inst $pending {
      lassign [pin_center [$inst findITerm SI]] x y
      set distance [expr { abs($x - $here_x) + abs($y - $here_y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $pending $best_index]
    set pending [lreplace $pending $best_index $best_index]
    lappend order $inst
    lassign [pin_center [$inst findITerm SI]] here_x here_y
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
  }
  [$target findITerm SI] disconnect
  [$target findITerm SI] connect $previous
  log "scan: [llength $order] registers ahead of [$target getName], from [$scan_in getName]"
  set chain_file [open $::env(ECO_RESULTS_DIR)/7_patch_chain.txt w]
  puts $chain_file "before [$target getName]"
  foreach inst $order {
    puts $chain_file [$inst getName]
  }
  close $chain_file
}

# -----------------------------------------------------------------------------
# Nets that the patch touched
# -----------------------------------------------------------------------------

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  set added [expr { ![dict exists $masters $name] }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { $added } {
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

# -----------------------------------------------------------------------------
# Timing repair on the touched nets
# -----------------------------------------------------------------------------

proc worst_slacks { title } {
  foreach corner $::env(CORNERS) {
    log [format "%-8s %-8s setup %8.1f ps  hold %8.1f ps" $title $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
worst_slacks patched

# Only the touched nets and the new cells may change.
set frozen {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $touched [$net getName]] } {
    $net setDoNotTouch 1
    lappend frozen $net
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_size_down \
  -skip_cell_moves -skip_placing_again
foreach object $frozen {
  $object setDoNotTouch 0
}

# A 1.0 cell that the repair shifted goes back to its place; the new cells
# are legalized around it.
proc restore_places { title } {
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::places $name] && [$inst getLocation] != [dict get $::places $name] } {
      $inst setLocation {*}[dict get $::places $name]
      incr restored
    }
  }
  log "$title: $restored cells of the routed database put back"
}
restore_places repair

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
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [$inst getLocation] != [dict get $places $name] } {
    incr moved
  }
}
if { $moved } {
  error "$moved cells of the routed database moved in the second legalization"
}

# Repair adds buffers and splits nets: every net of a new cell is touched.
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] || [[$inst getMaster] isFiller] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] 1
    }
  }
}
worst_slacks repaired
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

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

set added_count 0
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] && ![[$inst getMaster] isFiller] } {
    incr added_count
  }
}
set removed_count 0
foreach name [dict keys $masters] {
  if { [$block findInst $name] == "NULL" } {
    incr removed_count
  }
}
set counts [format "cells_added %d cells_removed %d cells_moved %d nets_rerouted %d" \
  $added_count $removed_count $moved $rerouted]
log $counts

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/7_patch_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/7_patch_antennas.log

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
worst_slacks routed
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [$inst getLocation] != [dict get $places $name] } {
    incr moved
  }
}
if { $moved } {
  error "$moved cells of the routed database moved on the way to the fill"
}

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
close $report
file rename -force $::env(ECO_RESULTS_DIR)/7_patch.partial $::env(ECO_RESULTS_DIR)/7_patch.rpt
