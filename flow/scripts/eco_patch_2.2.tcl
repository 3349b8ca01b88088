# =============================================================================
# eco_patch_2.2.tcl  --  functional patch with lost registers, large patches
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

# A scan input that read a lost register takes that register's own scan
# input net before the register goes.
if { ![info exists patch_scan] } {
  set patch_scan {}
}
foreach entry $patch_scan {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}

# A new clock gate hangs on the tree like a register but has no scan pins.
set added_registers {}
set added_sinks     {}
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
    lappend added_sinks [list $inst $clock]
    if { ![string match ICG* $master_name] } {
      lappend added_registers [list $inst $clock]
    }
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
    if { $iterms == 1 && [string match clknet_* $name] } {
      log "clock net $name lost every sink and keeps its driver"
      continue
    }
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

log [format "patch: %d cells added, %d removed, %d registers rewired, %d scan inputs closed, %d nets deleted" \
  [llength $patch_cells] [llength $patch_remove] [llength $patch_rewire] [llength $patch_scan] $deleted_nets]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# A new cell that connects to old cells stands at the mean of their pins. The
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

# A patch of more than ECO_SPREAD_CELLS cells is spread from these places
# by a global placement of the new cells alone, every old cell locked, to
# the density ECO_SPREAD_DENSITY. Averaged places alone piled a patch of
# 5,000 cells where the old logic stands, and legalization then moved 4,000
# of them by up to 44 um.
if { [info exists ::env(ECO_SPREAD_CELLS)] && [llength $added_insts] > $::env(ECO_SPREAD_CELLS) } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $masters [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_placement -incremental -skip_routability -density $::env(ECO_SPREAD_DENSITY) -keep_resize_below_overflow 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  log "spread [llength $added_insts] new cells to density $::env(ECO_SPREAD_DENSITY)"
}

# Every old cell is locked while the new ones are legalized around it.
proc legalize { title } {
  set locked {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::masters [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set ::moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::places $name] && [$inst getLocation] != [dict get $::places $name] } {
      incr ::moved
    }
  }
  if { $::moved } {
    error "$::moved cells of the routed database moved in the legalization of the $title"
  }
  log "legalized the $title"
}
legalize "new cells"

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
set leaf_drivers {}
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
        dict set leaf_drivers [$net getName] [$iterm getInst]
      }
    }
  }
}

set count {}
set sum_x {}
set sum_y {}
foreach entry $added_sinks {
  lassign $entry inst clock
  lassign [pin_center [lindex [$inst getITerms] 0]] x y
  dict incr count $clock
  dict incr sum_x $clock $x
  dict incr sum_y $clock $y
}

# A clock without leaves (a gated clock too small for a tree, or the output
# of a new gate) is connected directly. Where no buffer of the level above
# has leaves enough, the new registers take leaf buffers of their own.
set parents {}
set direct  {}
set cloned  {}
dict for {clock number} $count {
  if { ![dict exists $leaves $clock] } {
    dict set direct $clock 1
    log [format "clock %s: %d new registers on the clock net itself, which has no leaves" $clock $number]
    if { [info exists ::env(ECO_GATE_MASTER)] } {
      foreach iterm [[find_net $clock] getITerms] {
        set gate [$iterm getInst]
        if { [$iterm isOutputSignal] && ![dict exists $masters [$gate getName]] && \
             [string match ICG* [[$gate getMaster] getName]] } {
          $gate swapMaster [$db findMaster $::env(ECO_GATE_MASTER)]
          log "  [$gate getName] becomes $::env(ECO_GATE_MASTER), as it drives them without a tree"
        }
      }
    }
    continue
  }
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
    dict set cloned $clock 1
    log [format "clock %s: %d new registers, more than the leaves of one buffer take" $clock $number]
    continue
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

# Groups of at most LIMIT members {inst x y}, by halving the longer side
proc split_groups { members limit } {
  if { [llength $members] <= $limit } {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $members]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

proc group_center { members } {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr { $sum_x + [lindex $member 1] }]
    set sum_y [expr { $sum_y + [lindex $member 2] }]
  }
  return [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}

set scan_groups {}
set leaf_registers {}
set clone_members {}
foreach entry $added_sinks {
  lassign $entry inst clock
  if { [dict exists $direct $clock] } {
    [$inst findITerm CLK] connect [find_net $clock]
    lappend leaf_registers $inst
  } elseif { [dict exists $cloned $clock] } {
    dict lappend clone_members $clock [concat $inst [pin_center [$inst findITerm CLK]]]
  } else {
    [$inst findITerm CLK] connect [nearest_leaf $clock $inst]
    lappend leaf_registers $inst
  }
}
if { [llength $leaf_registers] } {
  lappend scan_groups $leaf_registers
}
log "clock leaves: [dict size $leaf_load] leaf nets take [llength $leaf_registers] new registers and gates"

# Each group of ECO_CLONE_LOAD registers or fewer takes a copy of the leaf
# buffer nearest to its centre, driven from the same net one level up, so
# that its latency is that of the neighbouring leaves.
set prefix     [expr { [info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_" }]
set clone_load [expr { [info exists ::env(ECO_CLONE_LOAD)] ? $::env(ECO_CLONE_LOAD) : 32 }]
# A leaf with fewer than half the mean sinks of its clock's leaves is not
# copied: the tree builder hangs such a leaf higher up, and a copy of the
# one-sink leaf below the root of core_clk took its registers 175 ps early.
set template_sinks {}
dict for {clock members} $clone_members {
  set sinks 0
  foreach leaf [dict get $leaves $clock] {
    incr sinks [expr { [llength [[lindex $leaf 0] getITerms]] - 1 }]
  }
  dict set template_sinks $clock [expr { $sinks / (2.0 * [llength [dict get $leaves $clock]]) }]
}

set clone_index 0
set clone_buffers {}
dict for {clock members} $clone_members {
  foreach group [split_groups $members $clone_load] {
    lassign [group_center $group] center_x center_y
    set template ""
    set template_distance 0
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf net driver_x driver_y parent
      if { [llength [$net getITerms]] - 1 < [dict get $template_sinks $clock] } {
        continue
      }
      set distance [expr { abs($driver_x - $center_x) + abs($driver_y - $center_y) }]
      if { $template == "" || $distance < $template_distance } {
        set template $leaf
        set template_distance $distance
      }
    }
    lassign $template template_net driver_x driver_y parent
    set driver [dict get $leaf_drivers [$template_net getName]]
    set buffer [odb::dbInst_create $block [$driver getMaster] ${prefix}clkbuf_$clone_index]
    set net [odb::dbNet_create $block ${prefix}clknet_${clone_index}_$clock]
    $net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isInputSignal] } {
        [$buffer findITerm $pin] connect [$iterm getNet]
      } elseif { [$iterm isOutputSignal] } {
        [$buffer findITerm $pin] connect $net
      }
    }
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    foreach member $group {
      [[lindex $member 0] findITerm CLK] connect $net
    }
    lappend clone_buffers $buffer
    lappend scan_groups [lmap member $group { lindex $member 0 }]
    log [format "clock %s: %s copies %s below %s for %d registers, %.1f um from their centre" $clock \
      [$buffer getName] [$driver getName] $parent [llength $group] [ord::dbu_to_microns $template_distance]]
    incr clone_index
  }
}
if { [llength $clone_buffers] } {
  legalize "clock buffers"
}

# The new registers of a group join a chain ahead of the old register
# nearest to their centre, in nearest-neighbour order, and take its scan
# enable. A target is an old register on a leaf of the group's clock, or on
# any leaf where that clock has none.
set old_flops {}
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net != "NULL" } {
      lappend old_flops [concat $inst [$clock_net getName] [pin_center [$inst findITerm CLK]]]
    }
  }
}

set chain_file [open $::env(ECO_RESULTS_DIR)/7_patch_chain.txt w]
set targets {}
if { [llength $added_registers] == 0 } {
  log "scan: no new registers"
}
# Gates leave the groups, the registers of a group are parted by clock net,
# and a part larger than ECO_CLONE_LOAD is split by place, so that no chain
# takes a long detour. Links between the registers of two new gates failed
# hold by 35 ps at the fast corner, from the skew between the gates.
set registers {}
foreach entry $added_registers {
  dict set registers [lindex $entry 0] [lindex $entry 1]
}
set chain_groups {}
foreach group $scan_groups {
  set by_clock {}
  foreach inst $group {
    if { [dict exists $registers $inst] } {
      dict lappend by_clock [[[$inst findITerm CLK] getNet] getName] [concat $inst [pin_center [$inst findITerm CLK]]]
    }
  }
  dict for {clock_net members} $by_clock {
    foreach part [split_groups $members $clone_load] {
      lappend chain_groups [lmap member $part { lindex $member 0 }]
    }
  }
}

foreach group $chain_groups {
  set clock [dict get $registers [lindex $group 0]]
  lassign [group_center [lmap inst $group { concat $inst [pin_center [$inst findITerm CLK]] }]] center_x center_y

  set target ""
  set target_distance 0
  foreach pattern [list "clknet_leaf_*_$clock" "clknet_leaf_*"] {
    foreach flop $old_flops {
      lassign $flop inst clock_name x y
      if { [dict exists $targets [$inst getName]] || ![string match $pattern $clock_name] } {
        continue
      }
      set distance [expr { abs($x - $center_x) + abs($y - $center_y) }]
      if { $target == "" || $distance < $target_distance } {
        set target $inst
        set target_distance $distance
      }
    }
    if { $target != "" } {
      break
    }
  }
  if { $target == "" } {
    error "no old register to stitch [llength $group] new registers of $clock ahead of"
  }
  dict set targets [$target getName] 1

  set scan_in     [[$target findITerm SI] getNet]
  set scan_enable [[$target findITerm SE] getNet]
  set previous    $scan_in
  lassign [pin_center [$target findITerm SI]] here_x here_y
  set pending $group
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
  puts $chain_file "before [$target getName]"
  foreach inst $order {
    puts $chain_file [$inst getName]
  }
}
close $chain_file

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

# The routed wires are longer than the placement estimates: without a
# margin 245 pins of a 6,000-cell patch ended over the slow corner's slew
# limit.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0 }]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_size_down \
  -skip_cell_moves -skip_placing_again
foreach object $frozen {
  $object setDoNotTouch 0
}

# An old cell that the repair shifted goes back to its place; the new cells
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

legalize "repair buffers"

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
