# =============================================================================
# report_clocks.tcl  --  clock skew, insertion and slew of a saved stage
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow scripts clock_arrival.tcl]

set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set skew_share [expr { [info exists ::env(CLOCK_SKEW_PCT)] ? $::env(CLOCK_SKEW_PCT) : 5.0 }]
set pairs      [expr { [info exists ::env(CLOCK_PAIRS)] ? $::env(CLOCK_PAIRS) : {} }]
set failures   0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc statistics { values } {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr { $total + $value }]
  }
  return [list [lindex $sorted 0] [expr { $total / [llength $sorted] }] [lindex $sorted end]]
}

puts "clocks of [[ord::get_db_block] getName], $stage"

# -----------------------------------------------------------------------------
# Insertion and skew at the registers
# -----------------------------------------------------------------------------

# Arrivals are the mid-points of early and late, so the derates do not count
# as skew. Hardened blocks add the tree inside them, which their views give.
puts [format "%-10s %-6s %8s %9s %9s %9s %8s %8s %11s" clock corner registers \
  min_ps mean_ps max_ps skew_ps limit_ps with_blocks]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr { $period * $skew_share / 100.0 }]
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $pins {
      if { [get_property [$pin instance] is_macro] } {
        continue
      }
      set arrival [clock_arrival $pin $clock $corner]
      if { $arrival != "" } {
        lappend arrivals $arrival
      }
    }
    if { [llength $arrivals] == 0 } {
      fail "$clock reaches no register at $corner"
      continue
    }
    lassign [statistics $arrivals] least mean most
    set skew [expr { $most - $least }]

    sta::redirect_string_begin
    report_clock_latency -clock $clock -scenes $corner -include_internal_latency -digits 1
    set text [sta::redirect_string_end]
    set span "-"
    if { [regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> early late] } {
      set span [format "%.1f-%.1f" $early $late]
    }
    puts [format "%-10s %-6s %8d %9.1f %9.1f %9.1f %8.1f %8.1f %11s" $clock $corner \
      [llength $arrivals] $least $mean $most $skew $limit $span]
    if { $skew > $limit } {
      fail [format "%s skew %.1f ps at %s over %.1f ps" $clock $skew $corner $limit]
    }
  }
}

# -----------------------------------------------------------------------------
# Skew between related clocks at the registers that cross
# -----------------------------------------------------------------------------

foreach pair $pairs {
  lassign [split $pair :] first second
  lassign [crossing_registers $first $second] first_out second_in
  lassign [crossing_registers $second $first] second_out first_in
  set first_registers  [lsort -unique [concat $first_out $first_in]]
  set second_registers [lsort -unique [concat $second_in $second_out]]
  if { [llength $first_registers] == 0 || [llength $second_registers] == 0 } {
    fail "no paths between $first and $second"
    continue
  }
  set limit [expr { [get_property [get_clocks $second] period] * $skew_share / 100.0 }]
  foreach corner {slow fast} {
    set first_mean  [mean_arrival $first_registers $first $corner]
    set second_mean [mean_arrival $second_registers $second $corner]
    set skew [expr { $first_mean - $second_mean }]
    puts [format "%s-to-%s at %s: %d and %d crossing registers, mean arrival %.1f and %.1f ps, skew %.1f ps, limit %.1f" \
      $first $second $corner [llength $first_registers] [llength $second_registers] $first_mean \
      $second_mean $skew $limit]
    if { abs($skew) > $limit } {
      fail [format "%s-to-%s skew %.1f ps at %s over %.1f ps" $first $second $skew $corner $limit]
    }
  }
}

# -----------------------------------------------------------------------------
# Slew at every pin of the clock trees
# -----------------------------------------------------------------------------

# The constraints' clock slew limit, where they set one
set limit ""
set source [open $::env(RESULTS_DIR)/$stage.sdc]
foreach line [split [read $source] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if { [lindex $words 0] != "set_max_transition" || "-clock_path" ni $words } {
    continue
  }
  foreach word [lrange $words 1 end] {
    if { [string is double -strict $word] } {
      set limit [expr { $limit == "" ? $word : min($limit, $word) }]
      break
    }
  }
}
close $source

set worst 0.0
set worst_pin ""
set count 0
set over 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [catch { get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] } pin] || $pin == "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    incr count
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if { $limit != "" && $slew > $limit } {
      incr over
    }
  }
}
if { $limit == "" } {
  puts [format "clock slew: %d pins, worst %.1f ps at %s; the constraints set no clock slew limit" \
    $count $worst $worst_pin]
} else {
  puts [format "clock slew: %d pins, worst %.1f ps at %s, limit %.1f ps, %d over" $count $worst $worst_pin \
    $limit $over]
  if { $over > 0 } {
    fail "$over clock pins over the slew limit of $limit ps"
  }
}
if { $count == 0 } {
  fail "no clock tree nets"
}

if { $failures > 0 } {
  puts "report_clocks: $failures failures"
  exit 1
}
puts "report_clocks: pass"
