# =============================================================================
# cts_macro_clocks.tcl  --  macro clock pins off the tree builder
# =============================================================================

# The tree builder puts macros on a tree of their own, clocked well before the
# registers, which costs hold buffers at every macro input. The clock pins of
# the masters in CTS_DETACHED_MACROS are taken off here and joined after the
# tree beside the leaf of the nearest register on the same clock net
# (cts_repair.tcl). Hardened blocks stay on the tree, which balances them by
# the insertion delay of their views.

# Clock wires priced as M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::macro_clock_pins {}
set detached [expr { [info exists ::env(CTS_DETACHED_MACROS)] ? $::env(CTS_DETACHED_MACROS) : {} }]

# Register clock pins by net
set register_pins [dict create]
foreach inst [$block getInsts] {
  if { [$inst isBlock] || ![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" } {
    dict lappend register_pins [[$clock_pin getNet] getName] $inst
  }
}

# Each macro input on a register clock net goes with its nearest register.
foreach inst [$block getInsts] {
  if { ![$inst isBlock] || [lsearch -glob $detached [[$inst getMaster] getName]] < 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] || ![dict exists $register_pins [$net getName]] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set nearest ""
    set best 0
    foreach register [dict get $register_pins [$net getName]] {
      lassign [$register getLocation] rx ry
      set distance [expr { abs($rx - $x) + abs($ry - $y) }]
      if { $nearest == "" || $distance < $best } {
        set nearest $register
        set best $distance
      }
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$nearest getName]]
    $iterm disconnect
    puts [format "macro clock %s/%s off %s, joins %s at %.1f um" [$inst getName] \
      [[$iterm getMTerm] getName] [$net getName] [$nearest getName] [ord::dbu_to_microns $best]]
  }
}
