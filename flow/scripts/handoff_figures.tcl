# =============================================================================
# handoff_figures.tcl  --  worst slack and parasitic coverage on one line
# =============================================================================

# Worst setup and hold slack over every end and over the port paths alone,
# and the count of drivers left without parasitics. The line goes to the log
# and to FILE.
proc handoff_figures { kind name file } {
  set figures [list setup [worst_slack -max] hold [worst_slack -min]]
  foreach {label option ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      lappend figures ${label}_$check \
        [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "none" }]
    }
  }

  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated] } {
    error "no parasitic annotation report"
  }

  set line "$kind $name:"
  foreach {key value} $figures {
    if { $value != "none" } {
      set value [format %.3f $value]
    }
    append line " $key $value"
  }
  append line " unannotated $unannotated"
  puts $line
  set channel [open $file w]
  puts $channel $line
  close $channel
}
