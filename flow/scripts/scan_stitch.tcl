# =============================================================================
# scan_stitch.tcl  --  scan chains reordered by placement
# =============================================================================

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Each domain's flops are cut into vertical bands, one a chain, and each band
# is walked row by row, turning at its edges.
set domains [scan_domains $block]
set shares [scan_shares $domains [scan_chain_count $block]]
set partitions [scan_partitions $block]
set order band
if { [info exists ::env(SCAN_STITCH_ORDER)] } {
  set order $::env(SCAN_STITCH_ORDER)
}
if { $order ni {band pins} } {
  utl::error FLW 15 "SCAN_STITCH_ORDER $order is neither band nor pins"
}
set chain 0
foreach domain [lsort [dict keys $domains]] {
  # Partitions in the order of their centres in x, one share to each band,
  # so that a band's chain ends beside the partition that it joins.
  set joined {}
  if { [dict exists $partitions $domain] } {
    foreach inst [dict get $partitions $domain] {
      set box [$inst getBBox]
      lappend joined [list [expr { [$box xMin] + [$box xMax] }] [expr { [$box yMin] + [$box yMax] }] $inst]
    }
    set joined [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $joined]] { lindex $entry 2 }]
  }

  # Chains that start and end beside their own scan ports
  if { $order == "pins" && [llength $joined] == 0 } {
    set count [dict get $shares $domain]
    foreach ordered [scan_pin_sectors $block [dict get $domains $domain] $chain $count] {
      scan_connect $block $chain $ordered
      set first [lindex $ordered 0]
      set last [lindex $ordered end]
      puts "scan: chain $chain on $domain stitched from its pins, [llength $ordered] flops,\
            first [$first getName] at [$first getLocation], last [$last getName] at [$last getLocation]"
      incr chain
    }
    continue
  }

  set placed {}
  foreach flop [dict get $domains $domain] {
    lassign [$flop getLocation] x y
    lappend placed [list $x $y $flop]
  }
  set placed [lsort -integer -index 0 $placed]
  set count [dict get $shares $domain]
  set length [expr { ([llength $placed] + $count - 1) / $count }]
  for { set part 0 } { $part < $count } { incr part } {
    set band [lrange $placed [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]
    set keyed {}
    foreach entry $band {
      lassign $entry x y flop
      set row [expr { $y / $row_height }]
      lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $flop]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set first [expr { $part * [llength $joined] / $count }]
    set last [expr { ($part + 1) * [llength $joined] / $count - 1 }]
    set members [lrange $joined $first $last]
    scan_connect $block $chain $ordered $members
    puts "scan: chain $chain on $domain stitched by place, [llength $ordered] flops, partitions [lmap inst $members { $inst getName }]"
    incr chain
  }
}
