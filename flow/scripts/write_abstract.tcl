# =============================================================================
# write_abstract.tcl  --  block LEF and one corner's timing view
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# The clock port's driving cell would go into every arc of the view, so the
# SDC is read without set_driving_cell.
set source [open $::env(RESULTS_DIR)/$::env(STAGE).sdc]
set filtered $::env(OBJECTS_DIR)/abstract.sdc
set sink [open $filtered w]
set command ""
while { [gets $source line] >= 0 } {
  append command $line "\n"
  if { [string index $line end] == "\\" } {
    continue
  }
  if { ![string match "set_driving_cell*" [string trim $command]] } {
    puts -nonewline $sink $command
  }
  set command ""
}
close $source
close $sink
read_sdc $filtered

# The routed stage's SPEF, estimates before that
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$::env(STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { [string index $::env(STAGE) 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner != "slow" } {
  exit
}

# The top mirrors its south row, which the LEF must allow: the writer leaves
# SYMMETRY out, so it is added after the class.
set lef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text
set file [open $lef w]
puts -nonewline $file $text
close $file
