# ============================================================================
# synth.tcl  --  gatesyn synthesis of one level
# ============================================================================

# Arguments as pairs of key and value
set option [dict create params {} blackboxes {} threads 1]
foreach {key value} $argv {
  dict set option $key $value
}
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out

set_thread_count [dict get $option threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, all three thresholds. The first library sets the units (ps, fF),
# so the macro's library, in ns and pF, comes last.
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs
read_liberty $lib_dir/fakeram7_128x64.lib

# Barred cells: the platform's fractional drive strengths, scan flops and clock
# gates (scan is stitched in layout, gates are instantiated through their
# wrapper), and DFFHQx4, so that plain flops map to the QN cells that the scan
# swap expects.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options {}
foreach param [dict get $option params] {
  lappend rtl_options -parameter $param
}
foreach box [dict get $option blackboxes] {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top -ignore_assertions -undefined fixed {*}$rtl_options {*}[dict get $option files]

# Registers keep their RTL names and polarity, so that the equivalence check
# and sign-off compare the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $option sdc]

# The clock gate wrappers stay as written, also where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# So do the reset synchronizers' bypass cells, which keep the pin out of
# every gate but the one that test_mode selects.
set bypass_cells [get_cells -hierarchical *u_reset_bypass_*]
if {[llength $bypass_cells]} {
  set_dont_touch $bypass_cells
}

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

# The word-level design as read, with the netlist's flip-flops under their
# names, is the reference of the equivalence check.
synthesize -stages $out/stages -words $out/$top.words.v
report_results               > $out/$top.results.txt
report_cell_usage            > $out/$top.cells.txt
report_checks -path_count 20 > $out/$top.paths.txt
write_netlist $out/$top.v
