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
export SDC_FILE            = $(PROJECT)/constraints/irc_top.func.sdc

# The slice's placed abstract, one timing view a corner
export ADDITIONAL_LEFS     = $(SLICE)/irc_slice.lef
export ADDITIONAL_LIBS     = $(SLICE)/irc_slice_slow.lib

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
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn_top.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY                 = 0.50

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/layer_rc.tcl
