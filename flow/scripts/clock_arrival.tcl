# =============================================================================
# clock_arrival.tcl  --  clock arrival at registers, crossing registers
# =============================================================================

# Mid-point of the early and late arrival of a clock's rising edge at a pin,
# in one corner; empty where the clock does not reach the pin.
proc clock_arrival { pin clock corner } {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if { [regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Mean arrival of a clock over the clock pins of the named registers
proc mean_arrival { registers clock corner } {
  set total 0.0
  set count 0
  foreach register $registers {
    if { [catch { get_pins [list $register/CLK] } pin] || $pin == "" } {
      continue
    }
    set arrival [clock_arrival $pin $clock $corner]
    if { $arrival != "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $total / $count : "" }]
}

# Start and end registers of the paths from one clock to another
proc crossing_registers { launch capture } {
  sta::redirect_string_begin
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -digits 1
  set text [sta::redirect_string_end]
  set starts {}
  set ends {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*Startpoint: (\S+)} $line -> name] } {
      lappend starts $name
    } elseif { [regexp {^\s*Endpoint: (\S+)} $line -> name] } {
      lappend ends $name
    }
  }
  return [list [lsort -unique $starts] [lsort -unique $ends]]
}
