# =============================================================================
# config.mk  --  irc_slice flow settings by stage
# =============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT  := $(abspath $(FLOW_DIR)/..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME         = irc_slice
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/irc_slice.v
export SDC_FILE            = $(PROJECT)/constraints/irc_slice.flow.sdc

# SRAM views from the macro list, which leaves the withdrawn shape out
include $(WORK_HOME)/../macros.mk

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT comes first, so flops, clock buffers, taps and fill are LVT; SLVT is
# left to repair.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's settings, so it is
# overridden. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

include $(WORK_HOME)/floorplan/floorplan.mk

export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/pin_constraints.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn_slice.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY                 = 0.62

# Chains walk vertical bands (band, release 1.x), or start and end beside
# their scan ports (pins, release 2.0)
export SCAN_STITCH_ORDER             = $(or $(SLICE_SCAN_ORDER),band)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Skew bounded to 30 ps, the port register limit, and slew kept under the
# 60 ps clock pin limit at the typical corner.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_macro_clocks.tcl
export CTS_DETACHED_MACROS    = fakeram7_128x64
export CTS_ARGS               = -max_skew 30 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_repair.tcl
export CLOCK_TREE_SDC_FILE    = $(SDC_FILE)

# The SRAMs need 50 ps of hold at every corner; the margin covers the few ps
# that flat timing reads worse than the block alone.
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl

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

export SKIP_REPORT_METRICS = 1
