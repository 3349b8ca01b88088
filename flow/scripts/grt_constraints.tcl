# =============================================================================
# grt_constraints.tcl  --  constraints read again after global route
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]
