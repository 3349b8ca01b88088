# =============================================================================
# report_place.tcl  --  slack per clock and congestion of a placed stage
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup at the slow corner, hold at both
puts [format "%-10s %-6s %10s %12s %10s" clock corner wns_ps tns_ps endpoints]
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
  group_path -name $clock -to [get_clocks $clock]
}
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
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

# Congestion at a trial global route of a copy
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
set congestion $::env(REPORTS_DIR)/$::env(STAGE)_congestion.rpt
set routable [check_routability -allow_congestion -report_file $congestion]
puts "routability: [expr { $routable ? {clean} : {overflow, see} }] $congestion"
