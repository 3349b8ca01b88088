# =============================================================================
# scan_chains.tcl  --  scan chain procedures for swap and stitch
# =============================================================================

proc scan_net_of_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 10 "scan port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Clock port behind a flop, through buffers and clock gates
proc scan_clock_root { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return [$net getName]
    }
    set source ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set pin [[$iterm getMTerm] getName]
        if { $pin == "CLK" || $pin == "A" || $source == "" } {
          set source [$iterm getNet]
        }
      }
    }
    if { $source == "" } {
      return [$net getName]
    }
    set net $source
  }
  return [$net getName]
}

proc scan_chain_count { block } {
  set count 0
  while { [$block findBTerm "scan_in\[$count\]"] != "NULL" } {
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 12 "no scan_in ports"
  }
  return $count
}

# Scan flops by clock domain, and the chains each domain gets: one at least,
# the rest in proportion to the flops.
proc scan_domains { block } {
  set domains [dict create]
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  return $domains
}

proc scan_shares { domains chain_count } {
  set names [lsort [dict keys $domains]]
  if { [llength $names] > $chain_count } {
    utl::error FLW 13 "[llength $names] clock domains for $chain_count chains"
  }

  # Fixed shares, domain:chains, where the constraints tie the scan ports to
  # domains; chains follow the domains in name order.
  if { [info exists ::env(SCAN_CHAIN_SHARES)] } {
    set shares [dict create]
    foreach entry $::env(SCAN_CHAIN_SHARES) {
      lassign [split $entry :] domain count
      dict set shares $domain $count
    }
    if { [lsort [dict keys $shares]] != $names || [tcl::mathop::+ {*}[dict values $shares]] != $chain_count } {
      utl::error FLW 14 "SCAN_CHAIN_SHARES $::env(SCAN_CHAIN_SHARES) does not fit domains $names and $chain_count chains"
    }
    return $shares
  }

  set shares [dict create]
  foreach domain $names {
    dict set shares $domain 1
  }
  for { set left [expr { $chain_count - [llength $names] }] } { $left > 0 } { incr left -1 } {
    set longest ""
    set longest_length 0
    foreach domain $names {
      set length [expr { double([llength [dict get $domains $domain]]) / [dict get $shares $domain] }]
      if { $length > $longest_length } {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr shares $longest
  }
  return $shares
}

# Hardened blocks with scan ports of their own, by clock domain
proc scan_partitions { block } {
  set partitions [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" || [$master findMTerm "scan_in\[0\]"] == "NULL" } {
      continue
    }
    dict lappend partitions [scan_clock_root [[$inst findITerm core_clk] getNet]] $inst
  }
  return $partitions
}

proc scan_partition_chains { inst } {
  set count 0
  while { [$inst findITerm "scan_in\[$count\]"] != "NULL" } {
    incr count
  }
  return $count
}

# Take an input pin off its net, and the net's tie cells with it once
# nothing else reads the net.
proc scan_release { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return
  }
  $iterm disconnect
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set ties {}
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      return
    }
    if { [string match TIE* [[[$load getInst] getMaster] getName]] } {
      lappend ties [$load getInst]
    }
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Connect one chain from scan_in to scan_out through the flops in order, then
# through the chains of each partition given, one after the other.
proc scan_connect { block chain flops { partitions {} } } {
  # A chain must not end on a synchronizer's first stage.
  if { [llength $flops] > 1 && [regexp {sync.*stage1} [[lindex $flops end] getName]] } {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }

  set previous [scan_net_of_port $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block [$flop getName]__qn]
      [$flop findITerm QN] connect $previous
    }
  }

  foreach inst $partitions {
    for { set index 0 } { $index < [scan_partition_chains $inst] } { incr index } {
      set scan_in [$inst findITerm "scan_in\[$index\]"]
      scan_release $scan_in
      $scan_in connect $previous
      set scan_out [$inst findITerm "scan_out\[$index\]"]
      set previous [$scan_out getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block [$inst getName]__scan_out_$index]
        $scan_out connect $previous
      }
    }
  }

  # The port was tied low in the RTL: the tie cell goes once nothing else
  # reads its net.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
    set ties {}
    set loads 0
    foreach iterm [$old getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      }
    }
    if { $loads == 0 && [llength $ties] > 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
}

# Location of a port in database units: its pin shape once placed, else the
# middle of the floorplan's pin group that holds it
proc scan_port_location { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 10 "scan port $name is missing"
  }
  set pins [$bterm getBPins]
  if { [llength $pins] > 0 } {
    set box [[lindex $pins 0] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  if { ![info exists ::floorplan_pin_groups] } {
    uplevel #0 [list source $::env(WORK_HOME)/floorplan/floorplan.tcl]
  }
  set base [lindex [split $name {[}] 0]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach group $::floorplan_pin_groups {
    lassign $group label side begin end patterns
    foreach pattern $patterns {
      if { ![string match $pattern $base] } {
        continue
      }
      set middle [expr { round(($begin + $end) / 2.0 * $units) }]
      switch $side {
        bottom { return [list $middle [$die yMin]] }
        top    { return [list $middle [$die yMax]] }
        left   { return [list [$die xMin] $middle] }
        right  { return [list [$die xMax] $middle] }
      }
    }
  }
  utl::error FLW 16 "scan port $name is neither placed nor in a pin group"
}

# Flops of one domain cut into sectors around the centre of the domain's
# scan ports, one a chain. Each sector is walked outwards through its first
# half and back inwards through its second, ring by ring, turning at the
# sector's edges, so that a chain starts and ends next to its ports.
proc scan_pin_sectors { block flops first_chain count } {
  set sum_x 0
  set sum_y 0
  for { set chain $first_chain } { $chain < $first_chain + $count } { incr chain } {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lassign [scan_port_location $block $port] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  set centre_x [expr { double($sum_x) / (2 * $count) }]
  set centre_y [expr { double($sum_y) / (2 * $count) }]

  # rings of eight rows
  set ring [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  set polar {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set dx [expr { $x - $centre_x }]
    set dy [expr { $y - $centre_y }]
    lappend polar [list [expr { atan2($dy, $dx) }] [expr { int(hypot($dx, $dy) / $ring) }] $flop]
  }
  set polar [lsort -real -index 0 $polar]

  set length [expr { ([llength $polar] + $count - 1) / $count }]
  set chains {}
  for { set part 0 } { $part < $count } { incr part } {
    set sector [lrange $polar [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]
    set half [expr { ([llength $sector] + 1) / 2 }]
    set ordered {}
    foreach leg {out in} entries [list [lrange $sector 0 [expr { $half - 1 }]] [lrange $sector $half end]] {
      set keyed {}
      foreach entry $entries {
        lassign $entry angle band flop
        lappend keyed [list $band [expr { $band % 2 ? -$angle : $angle }] $flop]
      }
      set keyed [lsort -real -index 1 $keyed]
      if { $leg == "out" } {
        set keyed [lsort -integer -increasing -index 0 $keyed]
      } else {
        set keyed [lsort -integer -decreasing -index 0 $keyed]
      }
      lappend ordered {*}[lmap entry $keyed { lindex $entry 2 }]
    }
    lappend chains $ordered
  }
  return $chains
}
