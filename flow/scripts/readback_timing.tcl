# =============================================================================
# readback_timing.tcl  --  hand-off views timed alone at one corner
# =============================================================================

# Nothing is taken from the flow's database or libraries: the kit's Liberty
# of the corner, the SRAM's, the blocks' hand-off views, and the level's
# hand-off netlist, constraints and parasitics.
set corner      $::env(READBACK_CORNER)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$pattern
  }
}
read_liberty $library_dir/fakeram7_128x64.lib
foreach library $::env(READBACK_BLOCK_LIBS) {
  read_liberty $library
}

read_verilog $::env(READBACK_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)

source [file join [file dirname [info script]] handoff_figures.tcl]
handoff_figures readback $::env(READBACK_NAME) $::env(READBACK_FIGURES)
