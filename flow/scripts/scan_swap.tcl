# =============================================================================
# scan_swap.tcl  --  scan flops and first-cut chains
# =============================================================================

# ASAP7's scan flop SDFH has the pins of DFFHQN plus SE and SI, and the same
# QN polarity, so chains run through QN and invert along the way. The flow
# cannot insert scan on this kit, so the swap is done here in the database.

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Swap DFFHQN for SDFH
set scan_enable [scan_net_of_port $block scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $master == "NULL" } {
    utl::error FLW 11 "no scan twin for [[$inst getMaster] getName]"
  }
  set scan [odb::dbInst_create $block $master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# Chains in name order; scan_stitch.tcl orders them by place later.
set domains [scan_domains $block]
set shares [scan_shares $domains [scan_chain_count $block]]
set chain 0
foreach domain [lsort [dict keys $domains]] {
  set members [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [dict get $domains $domain]]
  set count [dict get $shares $domain]
  set length [expr { ([llength $members] + $count - 1) / $count }]
  for { set part 0 } { $part < $count } { incr part } {
    set segment [lrange $members [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]
    scan_connect $block $chain $segment
    puts "scan: chain $chain on $domain, [llength $segment] flops"
    incr chain
  }
}

# Exceptions on the old flops went with them, so the constraints are read
# again for the new ones, which carry the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
