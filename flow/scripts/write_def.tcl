# =============================================================================
# write_def.tcl  --  DEF and netlist of a saved stage
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def

# Taps carry no logic and have no model, so the netlist leaves them out.
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr { [string match TAPCELL* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue] }
}]]
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/$::env(STAGE).v
