# =============================================================================
# config.mk  --  irc_top flow settings by stage
# =============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT  := $(abspath $(FLOW_DIR)/..)
SLICE    := $(WORK_HOME)/../irc_slice/abstract

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME         = irc_top
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/irc_top.v
export SDC_FILE            = $(PROJECT)/constraints/irc_top.flow.sdc

# The routed slice's abstract, one timing view a corner, and its GDS
export ADDITIONAL_LEFS     = $(SLICE)/irc_slice.lef
export ADDITIONAL_LIBS     = $(SLICE)/irc_slice_slow.lib
export ADDITIONAL_GDS      = $(WORK_HOME)/../irc_slice/final/irc_slice.gds

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT comes first, so flops, clock buffers, taps and fill are LVT; SLVT is
# left to repair.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SLICE)/irc_slice_slow.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SLICE)/irc_slice_fast.lib
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(SLICE)/irc_slice_typical.lib

# The platform sets this list after the design's settings, so it is
# overridden. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

include $(WORK_HOME)/floorplan/floorplan.mk

export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/pin_constraints.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl

# The constraints time scan_in and scan_out 0 to 7 on core_clk, 8 on ctl_clk
# and 9 on link_clk.
export SCAN_CHAIN_SHARES   = core_clk:8 ctl_clk:1 link_clk:1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn_top.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/scripts/egress_region.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY                 = 0.50

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The slices' clock pins stay on the tree, which balances them by the
# insertion delay of their views; ctl_clk's root delay and the egress clock
# follow the tree (cts_top.tcl).
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_macro_clocks.tcl
export CTS_ARGS               = -max_skew 30 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_top.tcl
export CLOCK_TREE_SDC_FILE    = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 20

# egr_ready reaches the 150 output register enables with its hold padding
# on the way, and ended 0.8 ps short at SS after routing with no margin.
export SETUP_SLACK_MARGIN     = 10

# tree: the egress registers on the balanced tree, as the functional
# constraints time their ports; early: a short branch from the pin, for
# budgets that count from the clock pin.
export EGRESS_CLOCK           = tree

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Hold at the register file's input ports moved by up to 27 ps from the
# global route to the extracted layout: their budget counts from the mean
# arrival of a tree that the root delay makes long, so the early and late
# derates part the two clock paths by about 45 ps at FF. The repair there
# takes ctl_clk's hold uncertainty as 28 ps in place of 8; a margin of 30 ps
# for every clock cost 9,200 hold buffers.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/grt_hold_clocks.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_constraints.tcl
export GRT_HOLD_UNCERTAINTY  = ctl_clk:28

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl

# A slice's power for the drop at the bumps: 52 mW of its cells at SS with
# the default activity, and its four SRAMs at 3 mW each.
export BLOCK_POWER_W         = irc_slice:0.064

# Supply bump rows 21.6 um apart, a bump on every second M9 strap pair along
# them (21.6 um), VDD and VSS in a checkerboard. The drop analysis takes a
# slice's power at its centre on the slice's M6 pins, so the M7 straps at
# 5.4 um keep that current's path along M6 short.
export BUMP_PITCH            = 21.6

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Margins of the repair on the routed database, in ps. It runs only where an
# end fails, and then brings every end under a margin up to it.
export ECO_HOLD_MARGIN  = 5
export ECO_SETUP_MARGIN = 5

# Inputs that every sign-off mode holds by case analysis, and which need no
# buffer of their own at the port
export ECO_STATIC_INPUTS = scan_en test_mode

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1
