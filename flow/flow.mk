# =============================================================================
# flow.mk  --  layout flow by level and stage
# =============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT      := $(abspath $(FLOW_DIR)/..)
TOOLS_MK     ?= $(PROJECT)/tools/tools.mk
include $(TOOLS_MK)

FLOW_HOME    ?= /opt/orfs/flow
BUILD        ?= $(PROJECT)/build
FLOW_THREADS ?= 8
VIEWER_EXE   ?= openroad
PYTHON       ?= python3

LEVELS       := irc_slice irc_top
level_dir     = $(BUILD)/$(1)
results       = $(BUILD)/$(1)/results/asap7/$(1)/base

# The netlist and SDC stand in the results as the flow's own synthesis
# output; -o keeps the flow from making them again.
orfs = $(MAKE) --no-print-directory -C $(call level_dir,$(1)) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(call level_dir,$(1)) \
         OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
         -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

SLICE_ABSTRACT := $(BUILD)/irc_slice/abstract
FLOOR_SCRIPTS  := $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/scripts/macro_place.tcl \
                  $(FLOW_DIR)/scripts/pin_constraints.tcl $(FLOW_DIR)/scripts/scan_swap.tcl \
                  $(FLOW_DIR)/scripts/scan_chains.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl

.PHONY: $(foreach level,$(LEVELS),$(level)-floorplan $(level)-place $(level)-def $(level)-picture $(level)-report) \
        irc_slice-views flow-ci flow-clean

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

$(BUILD)/irc_slice/floorplan/floorplan.mk: $(BUILD)/irc_slice/synth/irc_slice.v $(FLOW_DIR)/floorplan.py
	$(PYTHON) $(FLOW_DIR)/floorplan.py irc_slice --netlist $< --out $(@D)

$(BUILD)/irc_top/floorplan/floorplan.mk: $(BUILD)/irc_top/synth/irc_top.v $(SLICE_ABSTRACT)/irc_slice.lef \
                                         $(FLOW_DIR)/floorplan.py
	$(PYTHON) $(FLOW_DIR)/floorplan.py irc_top --netlist $< --slice-lef $(SLICE_ABSTRACT)/irc_slice.lef --out $(@D)

define level_rules
$(call results,$(1))/2_floorplan.odb: $(BUILD)/$(1)/floorplan/floorplan.mk $(PROJECT)/constraints/$(1).func.sdc \
                                      $(FLOW_DIR)/$(1)/config.mk $(FLOOR_SCRIPTS) $(FLOW_DIR)/scripts/$(2)
	rm -rf $(call results,$(1)) $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(call results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $(PROJECT)/constraints/$(1).func.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) floorplan

$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb
	rm -f $(call results,$(1))/3_*
	$(call orfs,$(1)) place

$(call results,$(1))/3_place.def: $(call results,$(1))/3_place.odb $(FLOW_DIR)/scripts/write_def.tcl
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def STAGE=3_place

$(call results,$(1))/3_place.v: $(call results,$(1))/3_place.def

$(BUILD)/$(1)/$(1)_placed.png: $(call results,$(1))/3_place.def $(FLOW_DIR)/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE="$(VIEWER_EXE) -gui" \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/save_image.tcl RUN_LOG_NAME_STEM=3_save_image \
	  STAGE=3_place IMAGE=$$@

$(1)-report: $(call results,$(1))/3_place.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report STAGE=3_place

$(1)-floorplan: $(call results,$(1))/2_floorplan.odb
$(1)-place: $(call results,$(1))/3_place.odb
$(1)-def: $(call results,$(1))/3_place.def
$(1)-picture: $(BUILD)/$(1)/$(1)_placed.png
endef

$(eval $(call level_rules,irc_slice,pdn_slice.tcl))
$(eval $(call level_rules,irc_top,pdn_top.tcl))

$(call results,irc_slice)/2_floorplan.odb: $(BUILD)/macros.mk

$(call results,irc_top)/2_floorplan.odb: $(SLICE_ABSTRACT)/irc_slice.lef \
  $(SLICE_ABSTRACT)/irc_slice_slow.lib $(SLICE_ABSTRACT)/irc_slice_fast.lib

# -----------------------------------------------------------------------------
# Slice views for the top
# -----------------------------------------------------------------------------

# One session a corner: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
$(SLICE_ABSTRACT)/irc_slice_%.lib: $(call results,irc_slice)/3_place.odb $(FLOW_DIR)/scripts/write_abstract.tcl
	mkdir -p $(@D)
	$(call orfs,irc_slice) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* CORNERS=$* STAGE=3_place ABSTRACT_DIR=$(@D)

$(SLICE_ABSTRACT)/irc_slice.lef: $(SLICE_ABSTRACT)/irc_slice_slow.lib

irc_slice-views: $(SLICE_ABSTRACT)/irc_slice.lef $(SLICE_ABSTRACT)/irc_slice_slow.lib \
                 $(SLICE_ABSTRACT)/irc_slice_fast.lib

# -----------------------------------------------------------------------------
# CI: the slice through global placement
# -----------------------------------------------------------------------------

flow-ci: $(call results,irc_slice)/3_place.def
	$(call orfs,irc_slice) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=3_check_placed STAGE=3_place
	$(PYTHON) $(PROJECT)/scripts/check_floorplan.py irc_slice --def $< \
	  --floorplan $(BUILD)/irc_slice/floorplan/floorplan.json --config $(FLOW_DIR)/irc_slice/config.mk \
	  --netlist $(BUILD)/irc_slice/synth/irc_slice.v

flow-clean:
	rm -rf $(foreach level,$(LEVELS),$(call level_dir,$(level))/results $(call level_dir,$(level))/logs \
	  $(call level_dir,$(level))/reports $(call level_dir,$(level))/objects $(call level_dir,$(level))/floorplan) \
	  $(SLICE_ABSTRACT)
