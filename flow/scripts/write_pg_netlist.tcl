# =============================================================================
# write_pg_netlist.tcl  --  final netlist with supply pins for LVS
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# Decaps, taps and fillers stay in: the layout holds the decaps' devices.
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
