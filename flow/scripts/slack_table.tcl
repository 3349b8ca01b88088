# =============================================================================
# slack_table.tcl  --  worst and total slack per clock and corner
# =============================================================================

proc slack_table { } {
  puts [format "%-10s %-6s %10s %12s %10s" clock corner wns_ps tns_ps endpoints]
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach clock $clocks {
    group_path -name $clock -to [get_clocks $clock]
  }
  foreach clock $clocks {
    foreach {corner delay} {slow max slow min fast min} {
      sta::redirect_string_begin
      report_checks -path_delay $delay -path_group $clock -corner $corner -format end \
        -group_path_count 100000 -endpoint_path_count 1
      set text [sta::redirect_string_end]
      set worst ""
      set total 0.0
      set count 0
      foreach line [split $text "\n"] {
        if { [regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] } {
          incr count
          if { $worst == "" || $slack < $worst } {
            set worst $slack
          }
          if { $slack < 0 } {
            set total [expr { $total + $slack }]
          }
        }
      }
      if { $count > 0 } {
        puts [format "%-10s %-6s %10.1f %12.1f %10d  (%s)" $clock $corner $worst $total $count \
          [expr { $delay == "max" ? "setup" : "hold" }]]
      }
    }
  }
}
