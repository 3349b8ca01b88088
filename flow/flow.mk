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
eco_results   = $(BUILD)/$(1)/results/asap7/$(1)/eco

# The netlist and SDC stand in the results as the flow's own synthesis
# output; -o keeps the flow from making them again.
orfs = $(MAKE) --no-print-directory -C $(call level_dir,$(1)) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(call level_dir,$(1)) \
         OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
         -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

SLICE_ABSTRACT := $(BUILD)/irc_slice/abstract
FLOOR_SCRIPTS  := $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/scripts/macro_place.tcl \
                  $(FLOW_DIR)/scripts/pin_constraints.tcl $(FLOW_DIR)/scripts/scan_swap.tcl \
                  $(FLOW_DIR)/scripts/scan_chains.tcl
PLACE_SCRIPTS  := $(FLOW_DIR)/scripts/scan_chains.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl
FINAL_SCRIPTS  := $(FLOW_DIR)/scripts/final_timing.tcl $(FLOW_DIR)/scripts/slack_table.tcl

cts_scripts_irc_slice := $(FLOW_DIR)/scripts/cts_macro_clocks.tcl $(FLOW_DIR)/scripts/cts_repair.tcl
cts_scripts_irc_top   := $(FLOW_DIR)/scripts/cts_macro_clocks.tcl $(FLOW_DIR)/scripts/cts_top.tcl \
                         $(FLOW_DIR)/scripts/clock_arrival.tcl $(FLOW_DIR)/scripts/egress_registers.tcl \
                         $(FLOW_DIR)/scripts/egress_branch.tcl $(FLOW_DIR)/scripts/cts_repair.tcl
route_scripts_irc_top := $(FLOW_DIR)/scripts/grt_hold_clocks.tcl $(FLOW_DIR)/scripts/grt_constraints.tcl
final_scripts_irc_top := $(FLOW_DIR)/scripts/layer_rc.tcl
place_settings_irc_slice = SLICE_SCAN_ORDER=$(SLICE_SCAN_ORDER)
place_scripts_irc_top := $(FLOW_DIR)/scripts/egress_region.tcl $(FLOW_DIR)/scripts/egress_registers.tcl

.PHONY: $(foreach level,$(LEVELS),$(level)-floorplan $(level)-place $(level)-def $(level)-picture $(level)-report \
          $(level)-cts $(level)-grt $(level)-route $(level)-eco $(level)-final $(level)-clocks) \
        irc_slice-views irc_slice-views-placed irc_top-bumps signoff-scripts clocks-selftest flow-ci flow-clean

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------

# A stage's stamp holds its sections of the level's config.mk and the hashes
# of its scripts, and is rewritten only when they change, so that an edit of
# one stage's settings redoes that stage and those after it.
#
# $(call stage_stamp,STAMP,LEVEL,SECTION TITLES,FILES[,SETTINGS])
define stage_stamp
	@mkdir -p $(dir $(1))
	@{ awk -v sections='^($(3))$$' '/^# -+$$/ {header = !header; next} \
	     header {title = substr($$0, 3); next} title ~ sections' $(FLOW_DIR)/$(2)/config.mk; \
	   sha256sum $(4) /dev/null; $(if $(5),echo '$(5)';) } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(BUILD)/%/stamps/floorplan.sha256: FORCE
	$(call stage_stamp,$@,$*,Design|Libraries and corners|Floorplan,$(FLOOR_SCRIPTS) $(FLOW_DIR)/scripts/pdn_$(subst irc_,,$*).tcl)

$(BUILD)/%/stamps/place.sha256: FORCE
	$(call stage_stamp,$@,$*,Placement,$(PLACE_SCRIPTS) $(place_scripts_$*),$(place_settings_$*))

$(BUILD)/%/stamps/cts.sha256: FORCE
	$(call stage_stamp,$@,$*,Clock tree,$(cts_scripts_$*))

$(BUILD)/%/stamps/route.sha256: FORCE
	$(call stage_stamp,$@,$*,Routing,$(route_scripts_$*))

$(BUILD)/%/stamps/final.sha256: FORCE
	$(call stage_stamp,$@,$*,Finishing|Reports,$(FINAL_SCRIPTS) $(final_scripts_$*))

$(BUILD)/%/stamps/eco.sha256: FORCE
	$(call stage_stamp,$@,$*,ECO,$(FLOW_DIR)/scripts/eco_timing.tcl)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

$(BUILD)/irc_slice/floorplan/floorplan.mk: $(BUILD)/irc_slice/synth/irc_slice.v $(FLOW_DIR)/floorplan.py
	$(PYTHON) $(FLOW_DIR)/floorplan.py irc_slice --netlist $< --out $(@D)

$(BUILD)/irc_top/floorplan/floorplan.mk: $(BUILD)/irc_top/synth/irc_top.v $(SLICE_ABSTRACT)/irc_slice.lef \
                                         $(FLOW_DIR)/floorplan.py
	$(PYTHON) $(FLOW_DIR)/floorplan.py irc_top --netlist $< --slice-lef $(SLICE_ABSTRACT)/irc_slice.lef --out $(@D)

define level_rules
$(call results,$(1))/2_floorplan.odb: $(BUILD)/$(1)/floorplan/floorplan.mk $(PROJECT)/constraints/$(1).flow.sdc \
                                      $(BUILD)/$(1)/stamps/floorplan.sha256
	rm -rf $(call results,$(1)) $(call eco_results,$(1)) $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(call results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $(PROJECT)/constraints/$(1).flow.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) floorplan

$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb $(BUILD)/$(1)/stamps/place.sha256
	rm -f $(call results,$(1))/3_*
	$(call orfs,$(1)) do-place

$(call results,$(1))/3_place.def: $(call results,$(1))/3_place.odb $(FLOW_DIR)/scripts/write_def.tcl
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def STAGE=3_place

$(call results,$(1))/3_place.v: $(call results,$(1))/3_place.def

$(BUILD)/$(1)/$(1)_placed.png: $(call results,$(1))/3_place.def $(FLOW_DIR)/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE="$(VIEWER_EXE) -gui" \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/save_image.tcl RUN_LOG_NAME_STEM=3_save_image \
	  STAGE=3_place IMAGE=$$@

$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb $(BUILD)/$(1)/stamps/cts.sha256
	rm -f $(call results,$(1))/4_* $(call results,$(1))/5_* $(call results,$(1))/6_*
	$(call orfs,$(1)) do-cts

$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb $(BUILD)/$(1)/stamps/route.sha256
	rm -f $(call results,$(1))/5_* $(call results,$(1))/6_*
	$(call orfs,$(1)) do-5_1_grt

$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb
	$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(call results,$(1))/6_final.odb: $(call results,$(1))/5_route.odb $(BUILD)/$(1)/stamps/final.sha256
	rm -f $(call results,$(1))/6_*
	$(call orfs,$(1)) do-finish

$(call results,$(1))/6_final.def $(call results,$(1))/6_final.spef: $(call results,$(1))/6_final.odb

$(call results,$(1))/6_final.gds: $(call results,$(1))/6_final.def $(FLOW_DIR)/scripts/gds_pins.py
	$(call orfs,$(1)) do-gds
	$(PYTHON) $(FLOW_DIR)/scripts/gds_pins.py $$@

# ECO on the routed database: repair where an end fails, by the sign-off
# extraction of this very layout where a sign-off run holds one. With nothing
# to repair, the base stage's results are taken over unchanged.
$(call eco_results,$(1))/6_final.gds: $(call results,$(1))/6_final.gds $(BUILD)/$(1)/stamps/eco.sha256
	rm -rf $$(@D)
	mkdir -p $$(@D)
	layout=$$$$($(call def_layout,$(call results,$(1))/6_final.def)); \
	parasitics=; \
	for run in $(ECO_SIGNOFF_RUNS); do \
	  if [ -f $$$$run/parasitics/SS.spef ] && [ -f $$$$run/parasitics/FF.spef ] && [ -f $$$$run/layout/final.def ] && \
	     [ "$$$$($(call def_layout,$$$$run/layout/final.def))" = "$$$$layout" ]; then \
	    parasitics=$$$$run/parasitics; break; \
	  fi; \
	done; \
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=7_eco STAGE=6_final \
	  ECO_RESULTS_DIR=$$(@D) ECO_PARASITICS=$$$$parasitics
	test -f $$(@D)/7_eco.rpt
	cp $(call results,$(1))/6_final.sdc $$(@D)/6_final.sdc
	if grep -qx changed $$(@D)/7_eco.rpt; then \
	  cp $(call results,$(1))/6_final.sdc $$(@D)/6_1_fill.sdc && \
	  $(call orfs,$(1)) FLOW_VARIANT=eco do-6_report do-gds && \
	  mv $$@ $$@.new && $(PYTHON) $(FLOW_DIR)/scripts/gds_pins.py $$@.new && mv $$@.new $$@; \
	else \
	  for file in 6_final.odb 6_final.def 6_final.v 6_final.spef; do cp $(call results,$(1))/$$$$file $$(@D)/; done && \
	  cp $(call results,$(1))/6_final.gds $$@; \
	fi

# The stage's other results are named through its GDS, the rule's own
# target: make does not look again at the time of a file without a recipe.
$(BUILD)/$(1)/final/$(1).def: $(call eco_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(call eco_results,$(1))/6_final.def $$@

$(BUILD)/$(1)/final/$(1).gds: $(call eco_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/$(1)_final.png: $(call eco_results,$(1))/6_final.gds $(FLOW_DIR)/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE="$(VIEWER_EXE) -gui" FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/save_image.tcl RUN_LOG_NAME_STEM=6_save_image \
	  STAGE=6_final IMAGE=$$@

# The routed slice with the registers of each multiplier in a colour of its
# own
$(BUILD)/$(1)/$(1)_multipliers.png: $(call eco_results,$(1))/6_final.gds $(FLOW_DIR)/scripts/save_units.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE="$(VIEWER_EXE) -gui" FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/save_units.tcl RUN_LOG_NAME_STEM=6_save_multipliers \
	  STAGE=6_final IMAGE=$$@ IMAGE_UNITS='u_engine.g_cmul??0??.* u_engine.g_cmul??1??.*'

# REPORT_STAGE names a saved stage: 3_place, 4_cts, 5_1_grt, 5_route or 6_final.
$(1)-report: $(call results,$(1))/$(REPORT_STAGE).odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report STAGE=$(REPORT_STAGE)

# Clock skew, insertion and slew of CLOCK_STAGE; fails where a limit is broken.
$(1)-clocks: $(call results,$(1))/$(CLOCK_STAGE).odb $(PROJECT)/scripts/report_clocks.tcl
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/scripts/report_clocks.tcl \
	  RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clocks STAGE=$(CLOCK_STAGE) CLOCK_PAIRS="$(clock_pairs_$(1))"

$(1)-floorplan: $(call results,$(1))/2_floorplan.odb
$(1)-place: $(call results,$(1))/3_place.odb
$(1)-def: $(call results,$(1))/3_place.def
$(1)-picture: $(BUILD)/$(1)/$(1)_placed.png
$(1)-cts: $(call results,$(1))/4_cts.odb
$(1)-grt: $(call results,$(1))/5_1_grt.odb
$(1)-route: $(call results,$(1))/5_route.odb
$(1)-eco: $(call eco_results,$(1))/6_final.gds
$(1)-final: $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/$(1)_final.png
endef

REPORT_STAGE ?= 3_place
CLOCK_STAGE  ?= 6_final

# Sign-off runs that the ECO searches for an extraction of the routed layout,
# and the placement and wiring of a DEF, by which it knows that layout
ECO_SIGNOFF_RUNS ?= $(wildcard $(BUILD)/signoff/*)
def_layout        = sed -n '/^COMPONENTS/,/^END COMPONENTS/p;/^NETS/,/^END NETS/p' $(1) | md5sum

# Related clocks whose skew counts at the registers that cross between them
clock_pairs_irc_top := ctl_clk:core_clk

$(eval $(call level_rules,irc_slice))
$(eval $(call level_rules,irc_top))

$(call results,irc_slice)/2_floorplan.odb: $(BUILD)/macros.mk

$(call results,irc_top)/2_floorplan.odb: $(SLICE_ABSTRACT)/irc_slice.lef \
  $(SLICE_ABSTRACT)/irc_slice_slow.lib $(SLICE_ABSTRACT)/irc_slice_fast.lib

# The top's GDS holds the slice's.
$(call results,irc_top)/6_final.gds: $(BUILD)/irc_slice/final/irc_slice.gds

# -----------------------------------------------------------------------------
# Slice views for the top
# -----------------------------------------------------------------------------

# One session a corner: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The final views come from
# the routed slice; the placed ones let the top start early.
SLICE_VIEW_CORNERS := slow fast typical

$(SLICE_ABSTRACT)/irc_slice_%.lib: $(call eco_results,irc_slice)/6_final.gds $(FLOW_DIR)/scripts/write_abstract.tcl
	mkdir -p $(@D)
	$(call orfs,irc_slice) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl FLOW_VARIANT=eco \
	  RUN_LOG_NAME_STEM=abstract_$* CORNERS=$* STAGE=6_final ABSTRACT_DIR=$(@D)

$(SLICE_ABSTRACT)/irc_slice.lef: $(SLICE_ABSTRACT)/irc_slice_slow.lib

$(SLICE_ABSTRACT)_placed/irc_slice_%.lib: $(call results,irc_slice)/3_place.odb $(FLOW_DIR)/scripts/write_abstract.tcl
	mkdir -p $(@D)
	$(call orfs,irc_slice) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_placed_$* CORNERS=$* STAGE=3_place ABSTRACT_DIR=$(@D)

$(SLICE_ABSTRACT)_placed/irc_slice.lef: $(SLICE_ABSTRACT)_placed/irc_slice_slow.lib

irc_slice-views: $(SLICE_ABSTRACT)/irc_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_ABSTRACT)/irc_slice_$(corner).lib)

irc_slice-views-placed: $(SLICE_ABSTRACT)_placed/irc_slice.lef \
                        $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_ABSTRACT)_placed/irc_slice_$(corner).lib)

# -----------------------------------------------------------------------------
# Supply bumps of the top
# -----------------------------------------------------------------------------

# Feed points of the M8/M9 mesh for the sign-off drop analysis, and the
# flow's own estimate of the drop at them.
$(BUILD)/irc_top/final/bumps.csv: $(call results,irc_top)/6_final.odb $(FLOW_DIR)/scripts/bumps.tcl
	mkdir -p $(@D)
	$(call orfs,irc_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/bumps.tcl RUN_LOG_NAME_STEM=6_bumps BUMP_FILE=$@

irc_top-bumps: $(BUILD)/irc_top/final/bumps.csv

# -----------------------------------------------------------------------------
# Project checks of the final databases
# -----------------------------------------------------------------------------

signoff-scripts: irc_slice-clocks irc_top-clocks

# The clock report must fail on the placed slice, whose clock has no tree.
clocks-selftest: $(call results,irc_slice)/3_place.odb
	@if $(MAKE) --no-print-directory irc_slice-clocks CLOCK_STAGE=3_place > $(BUILD)/irc_slice/clocks_selftest.log 2>&1; then \
	  echo "report_clocks.tcl passed a slice without a clock tree"; exit 1; \
	else \
	  grep "FAIL" $(BUILD)/irc_slice/clocks_selftest.log; \
	  echo "report_clocks.tcl fails on the placed slice, as it should"; \
	fi

# -----------------------------------------------------------------------------
# Clock arrival at the port registers
# -----------------------------------------------------------------------------

# One session a corner on the final database. The ECO results have no rule of
# their own, so this never starts a layout stage, and LEVEL-final must have
# run first.
PORT_CLOCK_CORNERS := slow fast

.PHONY: $(foreach level,$(LEVELS),$(level)-port-clocks)

define port_clock_rules
$(BUILD)/$(1)/final/port_clocks_%.txt: $(call eco_results,$(1))/6_final.odb $(call eco_results,$(1))/6_final.spef \
                                       $(FLOW_DIR)/scripts/port_clocks.tcl $(FLOW_DIR)/scripts/clock_arrival.tcl
	mkdir -p $$(@D)
	rm -f $$@
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/port_clocks.tcl RUN_LOG_NAME_STEM=6_port_clocks_$$* \
	  STAGE=6_final FLOW_VARIANT=eco CORNERS=$$* PORT_CLOCKS_FILE=$$@
	test -s $$@

$(1)-port-clocks: $(foreach corner,$(PORT_CLOCK_CORNERS),$(BUILD)/$(1)/final/port_clocks_$(corner).txt)
endef

$(foreach level,$(LEVELS),$(eval $(call port_clock_rules,$(level))))

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views come from the final databases and the sign-off runs alone. No rule
# here names a layout result as a prerequisite, so the hand-off never starts a
# stage, and a missing input stops it at once.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_RUNS    ?= $(BUILD)/signoff
HANDOFF_MODES   := func scan
HANDOFF_CORNERS := SS TT FF
corner_role_SS  := slow
corner_role_TT  := typical
corner_role_FF  := fast

handoff_blocks_irc_slice :=
handoff_blocks_irc_top   := irc_slice

# A level's design, database and final files; the release 1.1 top sets its
# own, the 1.0 levels take these.
handoff_design  = $(or $(handoff_design_$(1)),$(1))
handoff_results = $(or $(handoff_results_$(1)),$(call eco_results,$(1)))
handoff_variant = $(or $(handoff_variant_$(1)),eco)
handoff_final   = $(or $(handoff_final_$(1)),$(BUILD)/$(1)/final/$(1))

# A level's sign-off run; the derivative's runs carry its suffix
handoff_signoff = $(HANDOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)

handoff_logs   = $(HANDOFF_DIR)/logs/$(1)
handoff_inputs = $(addprefix $(call handoff_results,$(1))/6_final.,odb def v spef sdc gds) \
                 $(call handoff_final,$(1)).def $(call handoff_final,$(1)).gds $(call handoff_signoff,$(1))/layout/final.def \
                 $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff,$(1))/parasitics/$(corner).spef) \
                 $(foreach block,$(handoff_blocks_$(1)),$(foreach corner,$(HANDOFF_CORNERS), \
                   $(BUILD)/$(block)/abstract/$(block)_$(corner_role_$(corner)).lib))
handoff_views  = $(addprefix $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)),.gds .lef .v .pg.v \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))

# A session on the final database, with its log and objects in the hand-off
# folder: $(call handoff_run,LEVEL,NAME[,LOG DIR])
handoff_run = $(call orfs,$(call handoff_design,$(1))) run FLOW_VARIANT=$(call handoff_variant,$(1)) STAGE=6_final RUN_LOG_NAME_STEM=$(2) \
                LOG_DIR=$(or $(3),$(call handoff_logs,$(1))) OBJECTS_DIR=$(HANDOFF_DIR)/objects/$(1)/$(2) \
                REPORTS_DIR=$(HANDOFF_DIR)/objects/$(1)/$(2)

# What made a hand-off file, for the manifest: $(call handoff_record,LEVEL,FILE,RUN)
handoff_record = printf '%s\t%s\t%s\n' '$(2)' '$(3)' "$$(git -C $(PROJECT) describe --always --dirty)" \
                   > $(call handoff_logs,$(1))/$(notdir $(2)).run

# $(call handoff_readback,LEVEL,MODE,CORNER,SDC,FIGURES)
handoff_readback = $(call handoff_run,$(1),$(basename $(notdir $(5))),$(dir $(5))) \
                     RUN_SCRIPT=$(FLOW_DIR)/scripts/readback_timing.tcl READBACK_CORNER=$(3) READBACK_NAME="$(2) $(3)" \
                     READBACK_NETLIST=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v READBACK_SPEF=$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(3).spef \
                     READBACK_SDC=$(4) READBACK_FIGURES=$(5) \
                     READBACK_BLOCK_LIBS="$(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(3).lib)"

# The written constraints must stand alone: nothing sourced, nothing of the
# sign-off installation, no environment variable and none of its helpers.
define standalone_sdc
	test -s $(1)
	@if grep -nE '^[[:space:]]*source[[:space:]]|/opt/signoff|env\(|getenv|clock_arrival' $(1); then \
	  echo "handoff: $(1) does not stand alone"; exit 1; \
	fi
endef

# Sizes and dates of the final files, rewritten only when they change
$(HANDOFF_DIR)/logs/%/inputs.txt: FORCE
	@mkdir -p $(@D)
	@for file in $(call handoff_inputs,$*); do \
	  test -s $$file || { echo "handoff: $$file is missing; the views are made from a finished make signoff"; exit 1; }; \
	done
	@sha256sum $(call handoff_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define handoff_rules
$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).gds: $(call handoff_logs,$(1))/inputs.txt
	mkdir -p $$(@D)
	cp $(call handoff_final,$(1)).gds $$@
	$$(call handoff_record,$(1),$$@,copy of $(call handoff_final,$(1)).gds)

$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v: $(call handoff_logs,$(1))/inputs.txt
	mkdir -p $$(@D)
	cp $(call handoff_results,$(1))/6_final.v $$@
	$$(call handoff_record,$(1),$$@,copy of $(call handoff_results,$(1))/6_final.v)

$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).pg.v: $(call handoff_logs,$(1))/inputs.txt $(FLOW_DIR)/scripts/write_pg_netlist.tcl
	mkdir -p $$(@D)
	$(call handoff_run,$(1),pg_netlist) RUN_SCRIPT=$(FLOW_DIR)/scripts/write_pg_netlist.tcl NETLIST_FILE=$$@
	$$(call handoff_record,$(1),$$@,logs/$(1)/pg_netlist.log)

# One session a corner, as for the slice's views of the top; the slow one
# also writes the LEF.
$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_%.lib: $(call handoff_logs,$(1))/inputs.txt $(FLOW_DIR)/scripts/write_abstract.tcl
	mkdir -p $$(@D)
	$(call handoff_run,$(1),liberty_$$*) RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl \
	  CORNERS=$$(corner_role_$$*) ABSTRACT_DIR=$$(@D)
	mv $$(@D)/$(call handoff_design,$(1))_$$(corner_role_$$*).lib $$@
	$$(call handoff_record,$(1),$$@,logs/$(1)/liberty_$$*.log)
	$$(if $$(filter SS,$$*),$$(call handoff_record,$(1),$$(@D)/$(call handoff_design,$(1)).lef,logs/$(1)/liberty_$$*.log))

$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).lef: $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_SS.lib
	@test -s $$@ || { echo "handoff: the SS session wrote no $$@"; exit 1; }

# The sign-off run's extraction is taken only where that run extracted this
# very layout, by the placement and wiring of the DEFs.
$(call handoff_logs,$(1))/layout.md5: $(call handoff_logs,$(1))/inputs.txt
	layout=$$$$($(call def_layout,$(call handoff_results,$(1))/6_final.def)); \
	for def in $(call handoff_final,$(1)).def $(call handoff_signoff,$(1))/layout/final.def; do \
	  [ "$$$$($(call def_layout,$$$$def))" = "$$$$layout" ] \
	    || { echo "handoff: $$$$def is not the layout of $(call handoff_results,$(1))/6_final.def"; exit 1; }; \
	done; \
	echo "$$$$layout" > $$@

$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_%.spef: $(call handoff_logs,$(1))/layout.md5
	mkdir -p $$(@D)
	cp $(call handoff_signoff,$(1))/parasitics/$$*.spef $$@
	$$(call handoff_record,$(1),$$@,copy of $(call handoff_signoff,$(1))/parasitics/$$*.spef)
endef

# The sign-off constraints of a mode, written out resolved together with the
# reference slack of the final database, then the hand-off views timed alone.
# Each corner has its own file: the port budgets refer to the register whose
# clock arrival is nearest the mean at the corner loaded, and that register
# differs from corner to corner.
define handoff_mode_rules
$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(3).spef $(PROJECT)/constraints/$(call handoff_design,$(1)).$(2).sdc \
                                        $(FLOW_DIR)/scripts/write_mode_sdc.tcl $(FLOW_DIR)/scripts/handoff_figures.tcl
	$(call handoff_run,$(1),sdc_$(2)_$(3)) RUN_SCRIPT=$(FLOW_DIR)/scripts/write_mode_sdc.tcl \
	  CORNERS=$(corner_role_$(3)) MODE_NAME="$(2) $(3)" MODE_SDC=$(PROJECT)/constraints/$(call handoff_design,$(1)).$(2).sdc \
	  MODE_SPEF=$$< MODE_SDC_OUT=$$@ MODE_FIGURES=$(call handoff_logs,$(1))/reference_$(2)_$(3).txt
	$$(call standalone_sdc,$$@)
	$$(call handoff_record,$(1),$$@,logs/$(1)/sdc_$(2)_$(3).log)

$(call handoff_logs,$(1))/readback_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(2)_$(3).sdc $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v \
    $(foreach block,$(handoff_blocks_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(3).lib) \
    $(FLOW_DIR)/scripts/readback_timing.tcl
	$(call handoff_readback,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1))_$(2)_$(3).sdc,$(call handoff_logs,$(1))/readback_$(2)_$(3).txt)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_mode_rules,$(level),$(mode),$(corner))))))

# -----------------------------------------------------------------------------
# CI: the slice through global placement
# -----------------------------------------------------------------------------

# The placed slice is held to the functional constraints of sign-off, not
# to the flow's own, which leave scan_en and test_mode free for repair.
flow-ci: $(call results,irc_slice)/3_place.def
	$(call orfs,irc_slice) run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=3_check_placed STAGE=3_place SDC_FILE=$(PROJECT)/constraints/irc_slice.func.sdc
	$(PYTHON) $(PROJECT)/scripts/check_floorplan.py irc_slice --def $< \
	  --floorplan $(BUILD)/irc_slice/floorplan/floorplan.json --config $(FLOW_DIR)/irc_slice/config.mk \
	  --netlist $(BUILD)/irc_slice/synth/irc_slice.v

flow-clean:
	rm -rf $(foreach level,$(LEVELS),$(call level_dir,$(level))/results $(call level_dir,$(level))/logs \
	  $(call level_dir,$(level))/reports $(call level_dir,$(level))/objects $(call level_dir,$(level))/floorplan) \
	  $(SLICE_ABSTRACT)
