# =============================================================================
# flat_timing.tcl  --  top and slices timed flat at one corner
# =============================================================================

set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set slice_dir    $::env(FLAT_SLICE_DIR)
set top_dir      $::env(FLAT_TOP_DIR)
set project      [file normalize [file join [file dirname [info script]] ..]]
set library_dir  [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set path_count   [expr { [info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5 }]
set sdc          [expr { [info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$project/constraints/irc_top.$mode.sdc" }]

foreach input [list $slice_dir/layout/final.v $top_dir/layout/final.v $slice_dir/parasitics/$corner.spef \
                 $top_dir/parasitics/$corner.spef $sdc] {
  if { ![file readable $input] } {
    puts "FAIL flat timing: $input is missing"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$pattern
  }
}
read_liberty $library_dir/fakeram7_128x64.lib

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------

read_verilog $slice_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design irc_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == irc_slice" *] { get_full_name $cell }]]
if { [llength $slices] != 8 } {
  puts "FAIL flat timing: [llength $slices] slice instances linked, 8 expected"
  exit 1
}

read_spef $top_dir/parasitics/$corner.spef
foreach slice $slices {
  read_spef -path $slice $slice_dir/parasitics/$corner.spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The constraints place port delays at the mean clock arrival of the top's
# registers, which needs the built tree. The slices' registers are kept out of
# that mean while the constraints are read, because the top's own sign-off run
# sees the slices as macros and the port budgets refer to its figure.
set ::clock_tree_built 1
rename all_registers all_registers_with_slices
proc all_registers { args } {
  lmap object [all_registers_with_slices {*}$args] {
    if { [string match u_slice*/* [get_full_name $object]] } { continue }
    set object
  }
}
read_sdc $sdc
rename all_registers {}
rename all_registers_with_slices all_registers
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -digits 1 -fields {slew cap fanout}

# Paths into and out of the slices
set inputs  {}
set outputs {}
foreach slice $slices {
  lappend inputs  {*}[get_pins -filter "direction == input" $slice/*]
  lappend outputs {*}[get_pins -filter "direction == output" $slice/*]
}
set crossing [dict create setup {} hold {}]
foreach {side pins} [list into $inputs out_of $outputs] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count $path_count -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts "FAIL flat timing: no $check path $side a slice"
      exit 1
    }
    dict lappend crossing $check [get_property [lindex $paths 0] slack]
    puts [format "%s paths %s a slice, %d worst:" $check [string map {_ " "} $side] [llength $paths]]
    foreach path $paths {
      puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -through $pins -path_delay $delay -group_path_count 1 -digits 1
  }
}

puts [format "flat %s %s: worst across a slice boundary, setup %.1f ps, hold %.1f ps" $mode $corner \
        [tcl::mathfunc::min {*}[dict get $crossing setup]] [tcl::mathfunc::min {*}[dict get $crossing hold]]]

if { $setup < 0 || $hold < 0 } {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: pass"
