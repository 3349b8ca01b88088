# =============================================================================
# final_timing.tcl  --  final slack with the SPEF read per corner
# =============================================================================

# The stock report reads the SPEF once; read for each corner, fast-corner hold
# agrees with the sign-off timing.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] slack_table.tcl]
slack_table

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_clock_skew >> $report
report_clock_latency >> $report
