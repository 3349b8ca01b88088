# =============================================================================
# layout-2.1.mk  --  release 2.1 as an ECO on both routed 2.0 levels
# =============================================================================

# The 2.1 levels are the routed 2.0 databases with a netlist patch each, the
# slice first and then the top on the slice's new views. Their results stand
# in build/dual-eco under a flow variant of their own; the 2.0 folders are
# only read.

ifndef DUAL_INNER

DUAL_ECO_VARIANT := eco21
DUAL_ECO_RUNS    ?= $(SIGNOFF_RUNS)

dual_routed      = $(DUAL_BUILD)/$(1)/results/asap7/$(1)/eco
dual_eco_results = $(DUAL_ECO_BUILD)/$(1)/results/asap7/$(1)/$(DUAL_ECO_VARIANT)
dual_eco_final   = $(DUAL_ECO_BUILD)/$(1)/final

# The flow on a level's 2.1 folder: $(call dual_eco_orfs,LEVEL) TARGETS
dual_eco_orfs = $(MAKE) --no-print-directory -C $(DUAL_ECO_BUILD)/$(1) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(DUAL_ECO_BUILD)/$(1) \
                  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(DUAL_ECO_VARIANT)

# The frozen tables name the 2.0 DEFs from the project's root.
DUAL_START := $(patsubst $(CURDIR)/%,%,$(DUAL_BUILD))

DUAL_ECO_LIBERTY := $(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz %RVT_SS_nldm_220123.lib,$(KIT_LIBS))
DUAL_ECO_SLICE   := $(call dual_eco_results,irc_slice)
DUAL_ECO_TOP     := $(call dual_eco_results,irc_top)
DUAL_ECO_VIEWS   := $(DUAL_ECO_BUILD)/irc_slice/abstract

.PHONY: dual-eco-synth dual-eco-slice-patch dual-eco-slice-layout dual-eco-slice-views dual-eco-top-patch \
        dual-eco-top-layout dual-eco-final dual-eco-layout dual-eco-diff-selftest

# -----------------------------------------------------------------------------
# Synthesis with the 2.0 settings
# -----------------------------------------------------------------------------

$(DUAL_ECO_BUILD)/irc_slice/synth/irc_slice.v: $(DUAL_ECO_SOURCE)/applied FORCE
	$(DUAL_ECO_MAKE) synth-slice

$(DUAL_ECO_BUILD)/irc_top/synth/irc_top.v: $(DUAL_ECO_SOURCE)/applied FORCE
	$(DUAL_ECO_MAKE) synth-top

dual-eco-synth: $(DUAL_ECO_BUILD)/irc_slice/synth/irc_slice.v $(DUAL_ECO_BUILD)/irc_top/synth/irc_top.v

# -----------------------------------------------------------------------------
# Work folders of the flow
# -----------------------------------------------------------------------------

# The outlines are 2.0's, so the floorplan settings are taken over, not
# derived again from the new netlists.
$(DUAL_ECO_BUILD)/%/floorplan/floorplan.mk: $(DUAL_BUILD)/%/floorplan/floorplan.mk
	mkdir -p $(@D)
	cp $< $@

$(DUAL_ECO_BUILD)/macros.mk: $(DUAL_ECO_SOURCE)/applied FORCE
	$(DUAL_ECO_MAKE) macros

DUAL_ECO_WORK = $(DUAL_ECO_BUILD)/macros.mk $(DUAL_ECO_BUILD)/$(1)/floorplan/floorplan.mk

# -----------------------------------------------------------------------------
# Slice: difference to the routed 2.0 slice
# -----------------------------------------------------------------------------

# Only cred_paired and the congestion mark may differ; their cones reach
# back into the joint load's state. The SRAMs are compared at their pins.
DUAL_ECO_SLICE_ALLOWED := cred_paired$$_DFF_P_ congested$$_DFF_P_
DUAL_ECO_SLICE_SWEPT   := release 2.1 gives cred_paired a new next state, and the 2.0 cells that read only its old one \
                          are swept ({swept} of them)

# $(call dual_eco_slice_diff,ALLOWED,OUT DIR[,MORE OPTIONS])
define dual_eco_slice_diff
	$(PYTHON) scripts/eco_diff.py --routed $(call dual_routed,irc_slice)/6_final.v \
	  --synth $(DUAL_ECO_BUILD)/irc_slice/synth/irc_slice.v --reference $(DUAL_BUILD)/irc_slice/synth/irc_slice.v \
	  --liberty $(DUAL_ECO_LIBERTY) --block fakeram7_128x64=models/fakeram7_128x64.sv \
	  --allowed $(foreach name,$(1),'$(name)') --prefix eco21_ \
	  --out $(2)/patch.json --report $(2)/difference.txt $(3)
endef

$(DUAL_ECO_BUILD)/irc_slice/patch/patch.tcl: $(DUAL_ECO_BUILD)/irc_slice/synth/irc_slice.v $(DUAL_BUILD)/irc_slice/synth/irc_slice.v \
                                             $(call dual_routed,irc_slice)/6_final.gds scripts/eco_diff.py
	mkdir -p $(@D)
	$(call dual_eco_slice_diff,$(DUAL_ECO_SLICE_ALLOWED),$(@D),--tcl $@.new --frozen $(@D)/frozen.toml \
	  --frozen-start $(DUAL_START)/irc_slice/final/irc_slice.def \
	  --frozen-reason "$(DUAL_ECO_SLICE_SWEPT)")
	mv $@.new $@

dual-eco-slice-patch: $(DUAL_ECO_BUILD)/irc_slice/patch/patch.tcl

# The difference must stop on the new register once it is not allowed.
dual-eco-diff-selftest: $(DUAL_ECO_BUILD)/irc_slice/patch/patch.tcl
	@mkdir -p $(DUAL_ECO_BUILD)/irc_slice/selftest
	@if $(call dual_eco_slice_diff,cred_paired$$_DFF_P_,$(DUAL_ECO_BUILD)/irc_slice/selftest) \
	    > $(DUAL_ECO_BUILD)/irc_slice/selftest/run.log 2>&1; then \
	  echo "eco_diff.py passed the slice's new register outside the allowed instances"; exit 1; \
	else \
	  grep "^FAIL" $(DUAL_ECO_BUILD)/irc_slice/selftest/difference.txt; \
	  echo "eco_diff.py fails on the slice's new register outside the allowed instances, as it should"; \
	fi

# -----------------------------------------------------------------------------
# Slice: patch on the routed 2.0 database
# -----------------------------------------------------------------------------

# The 2.0 slice's extraction stands for the nets that keep their wires.
$(DUAL_ECO_SLICE)/6_final.gds: $(DUAL_ECO_BUILD)/irc_slice/patch/patch.tcl $(call dual_routed,irc_slice)/6_final.gds \
                               $(FLOW_DIR)/scripts/eco_patch.tcl $(call DUAL_ECO_WORK,irc_slice)
	rm -rf $(@D) $(DUAL_ECO_BUILD)/irc_slice/logs/asap7/irc_slice/$(DUAL_ECO_VARIANT) \
	  $(DUAL_ECO_BUILD)/irc_slice/reports/asap7/irc_slice/$(DUAL_ECO_VARIANT)
	mkdir -p $(@D)
	$(call dual_eco_orfs,irc_slice) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=7_patch \
	  STAGE=6_final ECO_START_ODB=$(call dual_routed,irc_slice)/6_final.odb ECO_PATCH=$< ECO_RESULTS_DIR=$(@D) \
	  ECO_SPEF=$(call dual_routed,irc_slice)/6_final.spef ECO_LEAF_LOAD=$(ECO_LEAF_LOAD) ECO_LEAF_REACH=$(ECO_LEAF_REACH)
	test -f $(@D)/7_patch.rpt
	cp $(call dual_routed,irc_slice)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(call dual_routed,irc_slice)/6_final.sdc $(@D)/6_final.sdc
	$(call dual_eco_orfs,irc_slice) do-6_report do-gds
	mv $@ $@.new && $(PYTHON) $(FLOW_DIR)/scripts/gds_pins.py $@.new && mv $@.new $@

dual-eco-slice-layout: $(DUAL_ECO_SLICE)/6_final.gds

# -----------------------------------------------------------------------------
# Slice: views for the top
# -----------------------------------------------------------------------------

# One session a corner, as for 2.0
$(DUAL_ECO_VIEWS)/irc_slice_%.lib: $(DUAL_ECO_SLICE)/6_final.gds $(FLOW_DIR)/scripts/write_abstract.tcl
	mkdir -p $(@D)
	$(call dual_eco_orfs,irc_slice) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* CORNERS=$* STAGE=6_final ABSTRACT_DIR=$(@D)

$(DUAL_ECO_VIEWS)/irc_slice.lef: $(DUAL_ECO_VIEWS)/irc_slice_slow.lib

# The patch keeps the slice's outline, pins and blockages, so its LEF must be
# 2.0's, which the routed 2.0 top holds. The LEF is named through the slow
# view, the target of the rule that writes it.
$(DUAL_ECO_VIEWS)/lef_check.txt: $(DUAL_BUILD)/irc_slice/abstract/irc_slice.lef $(DUAL_ECO_VIEWS)/irc_slice_slow.lib
	cmp $< $(DUAL_ECO_VIEWS)/irc_slice.lef
	echo "irc_slice.lef of release 2.1 equals that of 2.0" > $@

dual-eco-slice-views: $(DUAL_ECO_VIEWS)/lef_check.txt \
                      $(foreach corner,$(SLICE_VIEW_CORNERS),$(DUAL_ECO_VIEWS)/irc_slice_$(corner).lib)

# -----------------------------------------------------------------------------
# Top: difference to the routed 2.0 top
# -----------------------------------------------------------------------------

# Only the register file may differ; the slices are compared at their pins.
DUAL_ECO_TOP_SWEPT := release 2.1 reads 0x00020001 from VERSION, and the 2.0 cells that read only the old selection \
                      of read-data bit 0 are swept ({swept} of them)

$(DUAL_ECO_BUILD)/irc_top/patch/patch.tcl: $(DUAL_ECO_BUILD)/irc_top/synth/irc_top.v $(DUAL_BUILD)/irc_top/synth/irc_top.v \
                                           $(call dual_routed,irc_top)/6_final.gds scripts/eco_diff.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_diff.py --routed $(call dual_routed,irc_top)/6_final.v \
	  --synth $(DUAL_ECO_BUILD)/irc_top/synth/irc_top.v --reference $(DUAL_BUILD)/irc_top/synth/irc_top.v \
	  --liberty $(DUAL_ECO_LIBERTY) --block irc_slice=$(DUAL_ECO_SOURCE)/rtl/slice/irc_slice.sv \
	  --allowed u_regfile --prefix eco21_ \
	  --out $(@D)/patch.json --report $(@D)/difference.txt --tcl $@.new --frozen $(@D)/frozen.toml \
	  --frozen-start $(DUAL_START)/irc_top/final/irc_top.def \
	  --frozen-reason "$(DUAL_ECO_TOP_SWEPT)"
	mv $@.new $@

dual-eco-top-patch: $(DUAL_ECO_BUILD)/irc_top/patch/patch.tcl

# -----------------------------------------------------------------------------
# Top: patch on the routed 2.0 database
# -----------------------------------------------------------------------------

# The top is timed with the 2.1 slice's Liberty and merged with its GDS.
$(DUAL_ECO_TOP)/6_final.gds: $(DUAL_ECO_BUILD)/irc_top/patch/patch.tcl $(call dual_routed,irc_top)/6_final.gds \
                             $(FLOW_DIR)/scripts/eco_patch.tcl $(call DUAL_ECO_WORK,irc_top) \
                             $(DUAL_ECO_VIEWS)/lef_check.txt $(foreach corner,$(SLICE_VIEW_CORNERS),$(DUAL_ECO_VIEWS)/irc_slice_$(corner).lib) \
                             $(call dual_eco_final,irc_slice)/irc_slice.gds
	rm -rf $(@D) $(DUAL_ECO_BUILD)/irc_top/logs/asap7/irc_top/$(DUAL_ECO_VARIANT) \
	  $(DUAL_ECO_BUILD)/irc_top/reports/asap7/irc_top/$(DUAL_ECO_VARIANT)
	mkdir -p $(@D)
	$(call dual_eco_orfs,irc_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=7_patch \
	  STAGE=6_final ECO_START_ODB=$(call dual_routed,irc_top)/6_final.odb ECO_PATCH=$< ECO_RESULTS_DIR=$(@D) \
	  ECO_SPEF=$(call dual_routed,irc_top)/6_final.spef ECO_LEAF_LOAD=$(ECO_LEAF_LOAD) ECO_LEAF_REACH=$(ECO_LEAF_REACH)
	test -f $(@D)/7_patch.rpt
	cp $(call dual_routed,irc_top)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(call dual_routed,irc_top)/6_final.sdc $(@D)/6_final.sdc
	$(call dual_eco_orfs,irc_top) do-6_report do-gds
	mv $@ $@.new && $(PYTHON) $(FLOW_DIR)/scripts/gds_pins.py $@.new && mv $@.new $@

dual-eco-top-layout: $(DUAL_ECO_TOP)/6_final.gds

# -----------------------------------------------------------------------------
# Final files and pictures
# -----------------------------------------------------------------------------

define dual_eco_final_rules
$(call dual_eco_final,$(1))/$(1).def: $(call dual_eco_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(call dual_eco_results,$(1))/6_final.def $$@

$(call dual_eco_final,$(1))/$(1).v: $(call dual_eco_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(call dual_eco_results,$(1))/6_final.v $$@

$(call dual_eco_final,$(1))/$(1).gds: $(call dual_eco_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(DUAL_ECO_BUILD)/$(1)/$(1)_final.png: $(call dual_eco_results,$(1))/6_final.gds $(FLOW_DIR)/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(call dual_eco_orfs,$(1)) run OPENROAD_EXE="$(VIEWER_EXE) -gui" \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/save_image.tcl RUN_LOG_NAME_STEM=6_save_image STAGE=6_final IMAGE=$$@
endef

$(foreach level,$(LEVELS),$(eval $(call dual_eco_final_rules,$(level))))

DUAL_ECO_FINAL := $(foreach level,$(LEVELS),$(addprefix $(call dual_eco_final,$(level))/$(level),.def .gds .v) \
                    $(DUAL_ECO_BUILD)/$(level)/$(level)_final.png)

dual-eco-final: $(DUAL_ECO_FINAL)

# The committed frozen tables are the ones that the patches derive.
dual-eco-layout: dual-eco-final dual-eco-slice-views
	cmp $(DUAL_ECO_BUILD)/irc_slice/patch/frozen.toml signoff/irc_slice-dual-eco.frozen.toml
	cmp $(DUAL_ECO_BUILD)/irc_top/patch/frozen.toml signoff/irc_top-dual-eco.frozen.toml

# -----------------------------------------------------------------------------
# Equivalence with the 2.1 RTL
# -----------------------------------------------------------------------------

.PHONY: dual-eco-equiv-slice dual-eco-equiv-top dual-eco-equiv-selftest dual-eco-equiv-slice-2.0 \
        dual-eco-equiv-top-2.0

DUAL_ECO_SLICE_SYNTH := $(DUAL_ECO_BUILD)/irc_slice/synth
DUAL_ECO_TOP_SYNTH   := $(DUAL_ECO_BUILD)/irc_top/synth

# The slice's proof took 27 minutes beside two sign-off runs in development
# and 52 beside two in a release run, close to an hour's budget.
dual-eco-equiv-%: EQUIV_BUDGET = 5400

# $(call dual_eco_equiv_slice,NETLIST,JOB DIR)
dual_eco_equiv_slice = $(call equivalence,irc_slice,$(DUAL_ECO_SLICE_SYNTH)/irc_slice.words.v,$(1), \
                         $(DUAL_ECO_SLICE_SYNTH)/stages,core_clk,$(2))

# The slices are boxes on both sides, compared at their functional pins, so
# the top's job covers its own logic alone. Their scan pins are taken off
# both designs, as the top's scan outputs are: the top's chains run through
# them.
#
# $(call dual_eco_equiv_top,NETLIST,JOB DIR)
define dual_eco_equiv_top
	rm -rf $(2)_boxes
	mkdir -p $(2)_boxes
	$(PYTHON) scripts/box_scan_pins.py $(DUAL_ECO_TOP_SYNTH)/irc_top.words.v $(1) --out $(2)_boxes
	$(call equivalence,irc_top,$(2)_boxes/reference.v,$(2)_boxes/netlist.v,$(DUAL_ECO_TOP_SYNTH)/stages, \
	  core_clk ctl_clk link_clk,$(2))
endef

dual-eco-equiv-slice: $(call dual_eco_final,irc_slice)/irc_slice.v
	$(call dual_eco_equiv_slice,$<,$(DUAL_ECO_BUILD)/irc_slice/equiv/eco)

dual-eco-equiv-top: $(call dual_eco_final,irc_top)/irc_top.v scripts/box_scan_pins.py
	$(call dual_eco_equiv_top,$<,$(DUAL_ECO_BUILD)/irc_top/equiv/eco)

# The jobs that prove the ECO netlists (run first) must not prove the routed
# 2.0 netlists: the slice lacks the mark, and the top reads VERSION 0x00020000.
dual-eco-equiv-slice-2.0:
	$(call dual_eco_equiv_slice,$(call dual_routed,irc_slice)/6_final.v,$(DUAL_ECO_BUILD)/irc_slice/equiv/routed_2.0)

dual-eco-equiv-top-2.0:
	$(call dual_eco_equiv_top,$(call dual_routed,irc_top)/6_final.v,$(DUAL_ECO_BUILD)/irc_top/equiv/routed_2.0)

dual-eco-equiv-selftest:
	@for level in slice top; do \
	  mkdir -p $(DUAL_ECO_BUILD)/irc_$$level/equiv; \
	  if $(MAKE) --no-print-directory dual-eco-equiv-$$level-2.0 > $(DUAL_ECO_BUILD)/irc_$$level/equiv/selftest.log 2>&1; then \
	    echo "the equivalence job proved the routed 2.0 $$level equal to the 2.1 RTL"; exit 1; \
	  fi; \
	  tail -n 2 $(DUAL_ECO_BUILD)/irc_$$level/equiv/selftest.log; \
	  echo "the equivalence job fails on the routed 2.0 $$level against the 2.1 RTL, as it should"; \
	done

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: dual-eco-signoff-slice dual-eco-signoff-top dual-eco-signoff-runs

# The slice's run first: the top's looks for it when it starts. A run
# outside build/signoff names the slice's run to the top's.
dual-eco-signoff-slice:
	$(SIGNOFF) run signoff/irc_slice-dual-eco.toml --out $(DUAL_ECO_RUNS)/irc_slice-dual-eco $(SIGNOFF_FLAGS)

dual-eco-signoff-top:
	$(SIGNOFF) run signoff/irc_top-dual-eco.toml --out $(DUAL_ECO_RUNS)/irc_top-dual-eco $(SIGNOFF_FLAGS) \
	  -D slice_run=$(patsubst $(CURDIR)/%,%,$(DUAL_ECO_RUNS))/irc_slice-dual-eco

dual-eco-signoff-runs:
	status=0; \
	for run in dual-eco-signoff-slice dual-eco-signoff-top; do \
	  $(MAKE) --no-print-directory $$run || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# The project's own checks on the 2.1 build
# -----------------------------------------------------------------------------

.PHONY: dual-eco-xcheck dual-eco-scan dual-eco-flat-timing dual-eco-own

# The scan shift through every chain of both ECO netlists
DUAL_ECO_NETLISTS = SLICE_FINAL_NETLIST=$(call dual_eco_final,irc_slice)/irc_slice.v \
                    TOP_FINAL_NETLIST=$(call dual_eco_final,irc_top)/irc_top.v

dual-eco-scan: $(call dual_eco_final,irc_slice)/irc_slice.v $(call dual_eco_final,irc_top)/irc_top.v
	$(DUAL_ECO_MAKE) $(DUAL_ECO_NETLISTS) scan-slice scan-top

# Flat timing of the top and its slices from both sign-off runs
dual-eco-flat-timing:
	$(DUAL_ECO_MAKE) SLICE_RUN=$(DUAL_ECO_RUNS)/irc_slice-dual-eco TOP_RUN=$(DUAL_ECO_RUNS)/irc_top-dual-eco flat-timing

# The four-state run from X on the 2.1 RTL
dual-eco-xcheck: $(DUAL_ECO_SOURCE)/applied
	$(DUAL_ECO_MAKE) xcheck

# The slice's proof takes about half an hour, so make signoff runs it beside
# the first top sign-off run (SIGNOFF_PAIRS in the Makefile) and not here.

dual-eco-own:
	$(call run_steps,dual-eco-diff-selftest dual-eco-equiv-selftest dual-eco-equiv-top \
	  dual-eco-xcheck dual-eco-scan dual-eco-flat-timing)

# The 2.1 top's picture for the README
doc-images: doc/images/irc_top-dual-eco.png

doc/images/irc_top-dual-eco.png: $(DUAL_ECO_BUILD)/irc_top/irc_top_final.png
	convert $< -resize 800x -colors 256 $@

endif
