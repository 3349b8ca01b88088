# =============================================================================
# report_place.tcl  --  slack per clock and congestion of a saved stage
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics by stage: the final SPEF for each corner, extraction of a routed
# stage, estimates before that
set stage_number [string index $::env(STAGE) 0]
if { $stage_number >= 4 } {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$::env(STAGE).spef
if { [file exists $spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif { $stage_number >= 5 && $::env(STAGE) != "5_1_grt" } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
report_design_area

# Setup at the slow corner, hold at both
source [file join [file dirname [info script]] slack_table.tcl]
slack_table
set report $::env(REPORTS_DIR)/$::env(STAGE)_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report

# Cell counts by threshold voltage
set counts [dict create LVT 0 RVT 0 SLVT 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master] } {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
    incr total
  }
}
dict for {flavour count} $counts {
  puts [format "%-5s %7d cells %5.1f%%" $flavour $count [expr { 100.0 * $count / max($total, 1) }]]
}

# Congestion at a trial global route of a copy, until the design is routed
if { $stage_number < 5 } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FASTROUTE_TCL)
  set congestion $::env(REPORTS_DIR)/$::env(STAGE)_congestion.rpt
  set routable [check_routability -allow_congestion -report_file $congestion]
  puts "routability: [expr { $routable ? {clean} : {overflow, see} }] $congestion"
}
