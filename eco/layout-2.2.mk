# =============================================================================
# layout-2.2.mk  --  release 2.2 as an ECO on both routed 2.1 levels
# =============================================================================

# The 2.2 levels are the routed 2.1 databases with a netlist patch each, the
# slice first and then the top on the slice's new views. Their results stand
# in build/dual-age under a flow variant of their own; the 2.1 folders are
# only read.

ifndef DUAL_INNER

DUAL_AGE_VARIANT := eco22
DUAL_AGE_RUNS    ?= $(SIGNOFF_RUNS)
DUAL_AGE_SCRIPT  := $(FLOW_DIR)/scripts/eco_patch_2.2.tcl

# Where one buffer's leaves can't take a clock's new registers at
# ECO_LEAF_LOAD each, groups of at most ECO_CLONE_LOAD registers take a copy
# of a leaf buffer; the 2.1 slice's core_clk leaves drive 41 sinks on
# average. A new clock gate that drives its registers without a tree takes
# the master ECO_GATE_MASTER. A patch of more than ECO_SPREAD_CELLS cells is
# spread to ECO_SPREAD_DENSITY before it is legalized. Repair keeps
# ECO_SLEW_MARGIN percent of each slew limit and ECO_AGE_HOLD_MARGIN ps of
# hold in hand for the routed wires; the 2.1 levels kept 5 ps.
ECO_CLONE_LOAD      ?= 32
ECO_GATE_MASTER     ?= ICGx4_ASAP7_75t_R
ECO_SPREAD_CELLS    ?= 500
ECO_SPREAD_DENSITY  ?= 0.70
ECO_SLEW_MARGIN     ?= 20
ECO_AGE_HOLD_MARGIN ?= 10
DUAL_AGE_SETTINGS    = ECO_LEAF_LOAD=$(ECO_LEAF_LOAD) ECO_LEAF_REACH=$(ECO_LEAF_REACH) ECO_CLONE_LOAD=$(ECO_CLONE_LOAD) \
                       ECO_GATE_MASTER=$(ECO_GATE_MASTER) ECO_SPREAD_CELLS=$(ECO_SPREAD_CELLS) \
                       ECO_SPREAD_DENSITY=$(ECO_SPREAD_DENSITY) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
                       ECO_HOLD_MARGIN=$(ECO_AGE_HOLD_MARGIN) ECO_PREFIX=eco22_

# The routed slice patch is repaired once more on its own extraction, in a
# variant of its own (ECO_REPAIR_SLEW_MARGIN percent of each slew limit and
# ECO_REPAIR_HOLD_MARGIN ps of hold kept in hand); the top's patch is final.
DUAL_AGE_REPAIR_VARIANT := eco22r
DUAL_AGE_REPAIR_SCRIPT  := $(FLOW_DIR)/scripts/eco_repair_2.2.tcl
ECO_REPAIR_SLEW_MARGIN  ?= 10
ECO_REPAIR_HOLD_MARGIN  ?= 5
DUAL_AGE_VARIANT_irc_slice := $(DUAL_AGE_REPAIR_VARIANT)
DUAL_AGE_VARIANT_irc_top   := $(DUAL_AGE_VARIANT)

# A level's patched results, and its final ones
dual_age_patched = $(DUAL_AGE_BUILD)/$(1)/results/asap7/$(1)/$(DUAL_AGE_VARIANT)
dual_age_results = $(DUAL_AGE_BUILD)/$(1)/results/asap7/$(1)/$(DUAL_AGE_VARIANT_$(1))
dual_age_final   = $(DUAL_AGE_BUILD)/$(1)/final

# The flow on a level's 2.2 folder: $(call dual_age_flow,LEVEL,VARIANT) TARGETS;
# dual_age_orfs runs it on the patch's variant, dual_age_last on the final one.
dual_age_flow = $(MAKE) --no-print-directory -C $(DUAL_AGE_BUILD)/$(1) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(DUAL_AGE_BUILD)/$(1) \
                  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(2)
dual_age_orfs = $(call dual_age_flow,$(1),$(DUAL_AGE_VARIANT))
dual_age_last = $(call dual_age_flow,$(1),$(DUAL_AGE_VARIANT_$(1)))

# The frozen tables name the 2.1 DEFs from the project's root.
DUAL_AGE_START := $(patsubst $(CURDIR)/%,%,$(DUAL_ECO_BUILD))

DUAL_AGE_PATCHED := $(call dual_age_patched,irc_slice)
DUAL_AGE_SLICE   := $(call dual_age_results,irc_slice)
DUAL_AGE_TOP     := $(call dual_age_results,irc_top)
DUAL_AGE_VIEWS := $(DUAL_AGE_BUILD)/irc_slice/abstract

.PHONY: dual-age-synth dual-age-slice-patch dual-age-slice-layout dual-age-slice-views dual-age-top-patch \
        dual-age-top-layout dual-age-final dual-age-layout dual-age-diff-selftest

# -----------------------------------------------------------------------------
# Routed 2.1 databases
# -----------------------------------------------------------------------------

# The 2.1 files are named by their hashes, not as prerequisites, so that no
# rule of release 2.1 can run from here and rewrite them.
dual_age_from = $(addprefix $(call dual_eco_results,$(1))/6_final.,odb def v spef sdc gds) \
                $(DUAL_ECO_BUILD)/$(1)/synth/$(1).v $(call dual_eco_final,$(1))/$(1).def \
                $(DUAL_ECO_BUILD)/$(1)/floorplan/floorplan.mk

$(DUAL_AGE_BUILD)/irc_slice/start.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(call dual_age_from,irc_slice) $(DUAL_ECO_VIEWS)/irc_slice.lef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DUAL_AGE_BUILD)/irc_top/start.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(call dual_age_from,irc_top) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Synthesis with the 2.0 settings
# -----------------------------------------------------------------------------

$(DUAL_AGE_BUILD)/irc_slice/synth/irc_slice.v: $(DUAL_AGE_SOURCE)/applied FORCE
	$(DUAL_AGE_MAKE) synth-slice

$(DUAL_AGE_BUILD)/irc_top/synth/irc_top.v: $(DUAL_AGE_SOURCE)/applied FORCE
	$(DUAL_AGE_MAKE) synth-top

dual-age-synth: $(DUAL_AGE_BUILD)/irc_slice/synth/irc_slice.v $(DUAL_AGE_BUILD)/irc_top/synth/irc_top.v

# -----------------------------------------------------------------------------
# Work folders of the flow
# -----------------------------------------------------------------------------

# The outlines are 2.0's, so the floorplan settings are taken over.
$(DUAL_AGE_BUILD)/%/floorplan/floorplan.mk: $(DUAL_AGE_BUILD)/%/start.sha256
	mkdir -p $(@D)
	cp $(DUAL_ECO_BUILD)/$*/floorplan/floorplan.mk $@

$(DUAL_AGE_BUILD)/macros.mk: $(DUAL_AGE_SOURCE)/applied FORCE
	$(DUAL_AGE_MAKE) macros

DUAL_AGE_WORK = $(DUAL_AGE_BUILD)/macros.mk $(DUAL_AGE_BUILD)/$(1)/floorplan/floorplan.mk $(DUAL_AGE_BUILD)/$(1)/start.sha256

# -----------------------------------------------------------------------------
# Slice: difference to the routed 2.1 slice
# -----------------------------------------------------------------------------

# Only the aligner may differ. The slot stamps leave with the old age rule,
# so its registers may also be lost; they are swept with the cells that
# only they read. The SRAMs are compared at their pins.
DUAL_AGE_SLICE_ALLOWED := u_aligner
DUAL_AGE_SLICE_SWEPT   := release 2.2 gives the aligner a new age rule, and the 2.1 registers and cells that only \
                          the old rule read are swept ({swept} of them)

# $(call dual_age_slice_diff,ALLOWED,OUT DIR[,MORE OPTIONS])
define dual_age_slice_diff
	$(PYTHON) scripts/eco_diff.py --routed $(call dual_eco_results,irc_slice)/6_final.v \
	  --synth $(DUAL_AGE_BUILD)/irc_slice/synth/irc_slice.v --reference $(DUAL_ECO_BUILD)/irc_slice/synth/irc_slice.v \
	  --liberty $(DUAL_ECO_LIBERTY) --block fakeram7_128x64=models/fakeram7_128x64.sv \
	  --allowed $(1) --prefix eco22_ \
	  --out $(2)/patch.json --report $(2)/difference.txt $(3)
endef

$(DUAL_AGE_BUILD)/irc_slice/patch/patch.tcl: $(DUAL_AGE_BUILD)/irc_slice/synth/irc_slice.v $(DUAL_AGE_BUILD)/irc_slice/start.sha256 \
                                             scripts/eco_diff.py
	mkdir -p $(@D)
	$(call dual_age_slice_diff,$(DUAL_AGE_SLICE_ALLOWED),$(@D),--lost --tcl $@.new --frozen $(@D)/frozen.toml \
	  --frozen-start $(DUAL_AGE_START)/irc_slice/final/irc_slice.def \
	  --frozen-reason "$(DUAL_AGE_SLICE_SWEPT)")
	mv $@.new $@

dual-age-slice-patch: $(DUAL_AGE_BUILD)/irc_slice/patch/patch.tcl

# The difference must stop outside the allowed instances: on the top's new
# read data once the register file is not allowed. Lost registers are tried
# on the routed 2.1 slice against the 2.0 synthesis, which lacks the
# congestion mark: without --lost the difference must stop, and with it the
# mark's chain must close as before release 2.1, lower[21] reading _05967_.
DUAL_AGE_LOST_TEST := $(DUAL_AGE_BUILD)/irc_slice/selftest_lost

# $(call dual_age_lost_diff,OUT DIR[,MORE OPTIONS])
define dual_age_lost_diff
	$(PYTHON) scripts/eco_diff.py --routed $(call dual_eco_results,irc_slice)/6_final.v \
	  --synth $(DUAL_BUILD)/irc_slice/synth/irc_slice.v --reference $(DUAL_ECO_BUILD)/irc_slice/synth/irc_slice.v \
	  --liberty $(DUAL_ECO_LIBERTY) --block fakeram7_128x64=models/fakeram7_128x64.sv \
	  --allowed 'cred_paired$$_DFF_P_' 'congested$$_DFF_P_' --prefix eco22_ \
	  --out $(1)/patch.json --report $(1)/difference.txt $(2)
endef

dual-age-diff-selftest: $(DUAL_AGE_BUILD)/irc_top/patch/patch.tcl
	@mkdir -p $(DUAL_AGE_BUILD)/irc_top/selftest $(DUAL_AGE_LOST_TEST)/without $(DUAL_AGE_LOST_TEST)/with
	@if $(call dual_age_top_diff,u_event_counters,$(DUAL_AGE_BUILD)/irc_top/selftest) \
	    > $(DUAL_AGE_BUILD)/irc_top/selftest/run.log 2>&1; then \
	  echo "eco_diff.py passed the top's changed read data outside the allowed instances"; exit 1; \
	fi
	@grep "^FAIL" $(DUAL_AGE_BUILD)/irc_top/selftest/difference.txt
	@echo "eco_diff.py fails on the top's changed read data outside the allowed instances, as it should"
	@if $(call dual_age_lost_diff,$(DUAL_AGE_LOST_TEST)/without) > $(DUAL_AGE_LOST_TEST)/without/run.log 2>&1; then \
	  echo "eco_diff.py passed a lost register without --lost"; exit 1; \
	fi
	@grep "^FAIL registers lost" $(DUAL_AGE_LOST_TEST)/without/difference.txt
	@$(call dual_age_lost_diff,$(DUAL_AGE_LOST_TEST)/with,--lost --tcl $(DUAL_AGE_LOST_TEST)/with/patch.tcl) \
	  > $(DUAL_AGE_LOST_TEST)/with/run.log 2>&1 || { tail -n 4 $(DUAL_AGE_LOST_TEST)/with/run.log; exit 1; }
	@grep -q 'lower\[21\]$$_DFFE_PP_} SI {old {_05967_}}' $(DUAL_AGE_LOST_TEST)/with/patch.tcl || \
	  { echo "the lost mark's chain does not close onto _05967_"; exit 1; }
	@echo "eco_diff.py fails on a lost register without --lost and closes its chain with it, as it should"

# -----------------------------------------------------------------------------
# Slice: patch on the routed 2.1 database
# -----------------------------------------------------------------------------

# The 2.1 slice's extraction stands for the nets that keep their wires.
$(DUAL_AGE_PATCHED)/6_final.gds: $(DUAL_AGE_BUILD)/irc_slice/patch/patch.tcl $(DUAL_AGE_SCRIPT) $(call DUAL_AGE_WORK,irc_slice)
	rm -rf $(@D) $(DUAL_AGE_BUILD)/irc_slice/logs/asap7/irc_slice/$(DUAL_AGE_VARIANT) \
	  $(DUAL_AGE_BUILD)/irc_slice/reports/asap7/irc_slice/$(DUAL_AGE_VARIANT)
	mkdir -p $(@D)
	$(call dual_age_orfs,irc_slice) run RUN_SCRIPT=$(DUAL_AGE_SCRIPT) RUN_LOG_NAME_STEM=7_patch \
	  STAGE=6_final ECO_START_ODB=$(call dual_eco_results,irc_slice)/6_final.odb ECO_PATCH=$< ECO_RESULTS_DIR=$(@D) \
	  ECO_SPEF=$(call dual_eco_results,irc_slice)/6_final.spef $(DUAL_AGE_SETTINGS)
	test -f $(@D)/7_patch.rpt
	cp $(call dual_eco_results,irc_slice)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(call dual_eco_results,irc_slice)/6_final.sdc $(@D)/6_final.sdc
	$(call dual_age_orfs,irc_slice) do-6_report do-gds
	mv $@ $@.new && $(PYTHON) $(FLOW_DIR)/scripts/gds_pins.py $@.new && mv $@.new $@

# The patch stage repairs on placement estimates before its wires exist, and
# may not touch the 2.1 nets. The repair stage times the routed patch with
# the patch stage's own extraction and may only add buffers, on any net but
# a clock's, the 2.1 nets included.
$(DUAL_AGE_SLICE)/6_final.gds: $(DUAL_AGE_PATCHED)/6_final.gds $(DUAL_AGE_REPAIR_SCRIPT)
	rm -rf $(@D) $(DUAL_AGE_BUILD)/irc_slice/logs/asap7/irc_slice/$(DUAL_AGE_REPAIR_VARIANT) \
	  $(DUAL_AGE_BUILD)/irc_slice/reports/asap7/irc_slice/$(DUAL_AGE_REPAIR_VARIANT)
	mkdir -p $(@D)
	$(call dual_age_last,irc_slice) run RUN_SCRIPT=$(DUAL_AGE_REPAIR_SCRIPT) RUN_LOG_NAME_STEM=7_repair \
	  STAGE=6_final ECO_START_ODB=$(DUAL_AGE_PATCHED)/6_final.odb ECO_SPEF=$(DUAL_AGE_PATCHED)/6_final.spef \
	  ECO_RESULTS_DIR=$(@D) ECO_SLEW_MARGIN=$(ECO_REPAIR_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN)
	test -f $(@D)/7_repair.rpt
	cp $(DUAL_AGE_PATCHED)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(DUAL_AGE_PATCHED)/6_final.sdc $(@D)/6_final.sdc
	$(call dual_age_last,irc_slice) do-6_report do-gds
	mv $@ $@.new && $(PYTHON) $(FLOW_DIR)/scripts/gds_pins.py $@.new && mv $@.new $@

dual-age-slice-layout: $(DUAL_AGE_SLICE)/6_final.gds

# -----------------------------------------------------------------------------
# Slice: views for the top
# -----------------------------------------------------------------------------

# One session a corner, as for 2.0
$(DUAL_AGE_VIEWS)/irc_slice_%.lib: $(DUAL_AGE_SLICE)/6_final.gds $(FLOW_DIR)/scripts/write_abstract.tcl
	mkdir -p $(@D)
	$(call dual_age_last,irc_slice) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* CORNERS=$* STAGE=6_final ABSTRACT_DIR=$(@D)

$(DUAL_AGE_VIEWS)/irc_slice.lef: $(DUAL_AGE_VIEWS)/irc_slice_slow.lib

# The patch keeps the slice's outline, pins and blockages, so its LEF must be
# 2.1's, which the routed 2.1 top holds.
$(DUAL_AGE_VIEWS)/lef_check.txt: $(DUAL_AGE_VIEWS)/irc_slice_slow.lib $(DUAL_AGE_BUILD)/irc_slice/start.sha256
	cmp $(DUAL_ECO_VIEWS)/irc_slice.lef $(DUAL_AGE_VIEWS)/irc_slice.lef
	echo "irc_slice.lef of release 2.2 equals that of 2.1" > $@

dual-age-slice-views: $(DUAL_AGE_VIEWS)/lef_check.txt \
                      $(foreach corner,$(SLICE_VIEW_CORNERS),$(DUAL_AGE_VIEWS)/irc_slice_$(corner).lib)

# -----------------------------------------------------------------------------
# Top: difference to the routed 2.1 top
# -----------------------------------------------------------------------------

# Only the register file may differ; the slices are compared at their pins.
DUAL_AGE_TOP_SWEPT := release 2.2 reads 0x00020002 from VERSION, and the 2.1 cells that read only the old selection \
                      of the changed read-data bits are swept ({swept} of them)

# $(call dual_age_top_diff,ALLOWED,OUT DIR[,MORE OPTIONS])
define dual_age_top_diff
	$(PYTHON) scripts/eco_diff.py --routed $(call dual_eco_results,irc_top)/6_final.v \
	  --synth $(DUAL_AGE_BUILD)/irc_top/synth/irc_top.v --reference $(DUAL_ECO_BUILD)/irc_top/synth/irc_top.v \
	  --liberty $(DUAL_ECO_LIBERTY) --block irc_slice=$(DUAL_AGE_SOURCE)/rtl/slice/irc_slice.sv \
	  --allowed $(1) --prefix eco22_ \
	  --out $(2)/patch.json --report $(2)/difference.txt $(3)
endef

$(DUAL_AGE_BUILD)/irc_top/patch/patch.tcl: $(DUAL_AGE_BUILD)/irc_top/synth/irc_top.v $(DUAL_AGE_BUILD)/irc_top/start.sha256 \
                                           scripts/eco_diff.py
	mkdir -p $(@D)
	$(call dual_age_top_diff,u_regfile,$(@D),--tcl $@.new --frozen $(@D)/frozen.toml \
	  --frozen-start $(DUAL_AGE_START)/irc_top/final/irc_top.def \
	  --frozen-reason "$(DUAL_AGE_TOP_SWEPT)")
	mv $@.new $@

dual-age-top-patch: $(DUAL_AGE_BUILD)/irc_top/patch/patch.tcl

# -----------------------------------------------------------------------------
# Top: patch on the routed 2.1 database
# -----------------------------------------------------------------------------

# The top is timed with the 2.2 slice's Liberty and merged with its GDS.
$(DUAL_AGE_TOP)/6_final.gds: $(DUAL_AGE_BUILD)/irc_top/patch/patch.tcl $(DUAL_AGE_SCRIPT) $(call DUAL_AGE_WORK,irc_top) \
                             $(DUAL_AGE_VIEWS)/lef_check.txt $(foreach corner,$(SLICE_VIEW_CORNERS),$(DUAL_AGE_VIEWS)/irc_slice_$(corner).lib) \
                             $(call dual_age_final,irc_slice)/irc_slice.gds
	rm -rf $(@D) $(DUAL_AGE_BUILD)/irc_top/logs/asap7/irc_top/$(DUAL_AGE_VARIANT) \
	  $(DUAL_AGE_BUILD)/irc_top/reports/asap7/irc_top/$(DUAL_AGE_VARIANT)
	mkdir -p $(@D)
	$(call dual_age_orfs,irc_top) run RUN_SCRIPT=$(DUAL_AGE_SCRIPT) RUN_LOG_NAME_STEM=7_patch \
	  STAGE=6_final ECO_START_ODB=$(call dual_eco_results,irc_top)/6_final.odb ECO_PATCH=$< ECO_RESULTS_DIR=$(@D) \
	  ECO_SPEF=$(call dual_eco_results,irc_top)/6_final.spef $(DUAL_AGE_SETTINGS)
	test -f $(@D)/7_patch.rpt
	cp $(call dual_eco_results,irc_top)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(call dual_eco_results,irc_top)/6_final.sdc $(@D)/6_final.sdc
	$(call dual_age_orfs,irc_top) do-6_report do-gds
	mv $@ $@.new && $(PYTHON) $(FLOW_DIR)/scripts/gds_pins.py $@.new && mv $@.new $@

dual-age-top-layout: $(DUAL_AGE_TOP)/6_final.gds

# -----------------------------------------------------------------------------
# Final files and pictures
# -----------------------------------------------------------------------------

define dual_age_final_rules
$(call dual_age_final,$(1))/$(1).def: $(call dual_age_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(call dual_age_results,$(1))/6_final.def $$@

$(call dual_age_final,$(1))/$(1).v: $(call dual_age_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(call dual_age_results,$(1))/6_final.v $$@

$(call dual_age_final,$(1))/$(1).gds: $(call dual_age_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(DUAL_AGE_BUILD)/$(1)/$(1)_final.png: $(call dual_age_results,$(1))/6_final.gds $(FLOW_DIR)/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(call dual_age_last,$(1)) run OPENROAD_EXE="$(VIEWER_EXE) -gui" \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/save_image.tcl RUN_LOG_NAME_STEM=6_save_image STAGE=6_final IMAGE=$$@
endef

$(foreach level,$(LEVELS),$(eval $(call dual_age_final_rules,$(level))))

DUAL_AGE_FINAL := $(foreach level,$(LEVELS),$(addprefix $(call dual_age_final,$(level))/$(level),.def .gds .v) \
                    $(DUAL_AGE_BUILD)/$(level)/$(level)_final.png)

dual-age-final: $(DUAL_AGE_FINAL)

# The committed frozen tables are the ones that the patches derive.
dual-age-layout: dual-age-final dual-age-slice-views
	cmp $(DUAL_AGE_BUILD)/irc_slice/patch/frozen.toml signoff/irc_slice-dual-age.frozen.toml
	cmp $(DUAL_AGE_BUILD)/irc_top/patch/frozen.toml signoff/irc_top-dual-age.frozen.toml

# -----------------------------------------------------------------------------
# Equivalence with the 2.2 RTL
# -----------------------------------------------------------------------------

.PHONY: dual-age-equiv-slice dual-age-equiv-top dual-age-equiv-selftest dual-age-equiv-slice-2.1 \
        dual-age-equiv-top-2.1

DUAL_AGE_SLICE_SYNTH := $(DUAL_AGE_BUILD)/irc_slice/synth
DUAL_AGE_TOP_SYNTH   := $(DUAL_AGE_BUILD)/irc_top/synth

# The 2.1 slice's proof took 71 minutes beside a top run, and the 2.2 slice
# holds some 800 registers more logic in the aligner.
dual-age-equiv-%: EQUIV_BUDGET = 7200

# $(call dual_age_equiv_slice,NETLIST,JOB DIR)
dual_age_equiv_slice = $(call equivalence,irc_slice,$(DUAL_AGE_SLICE_SYNTH)/irc_slice.words.v,$(1), \
                         $(DUAL_AGE_SLICE_SYNTH)/stages,core_clk,$(2))

# The slices are boxes on both sides, compared at their functional pins, and
# their scan pins leave both designs, as in release 2.1.
#
# $(call dual_age_equiv_top,NETLIST,JOB DIR)
define dual_age_equiv_top
	rm -rf $(2)_boxes
	mkdir -p $(2)_boxes
	$(PYTHON) scripts/box_scan_pins.py $(DUAL_AGE_TOP_SYNTH)/irc_top.words.v $(1) --out $(2)_boxes
	$(call equivalence,irc_top,$(2)_boxes/reference.v,$(2)_boxes/netlist.v,$(DUAL_AGE_TOP_SYNTH)/stages, \
	  core_clk ctl_clk link_clk,$(2))
endef

dual-age-equiv-slice: $(call dual_age_final,irc_slice)/irc_slice.v
	$(call dual_age_equiv_slice,$<,$(DUAL_AGE_BUILD)/irc_slice/equiv/eco)

dual-age-equiv-top: $(call dual_age_final,irc_top)/irc_top.v scripts/box_scan_pins.py
	$(call dual_age_equiv_top,$<,$(DUAL_AGE_BUILD)/irc_top/equiv/eco)

# The jobs that prove the ECO netlists must not prove the routed 2.1
# netlists: the top reads VERSION 0x00020001, and the 2.1 slice keeps its
# slot stamps. The slice's job is left out of the selftest while the 2.2
# slice RTL equals 2.1's, since it would then rightly pass.
dual-age-equiv-slice-2.1:
	$(call dual_age_equiv_slice,$(call dual_eco_results,irc_slice)/6_final.v,$(DUAL_AGE_BUILD)/irc_slice/equiv/routed_2.1)

dual-age-equiv-top-2.1:
	$(call dual_age_equiv_top,$(call dual_eco_results,irc_top)/6_final.v,$(DUAL_AGE_BUILD)/irc_top/equiv/routed_2.1)

dual-age-equiv-selftest:
	@levels=top; \
	diff -rq $(DUAL_ECO_SOURCE)/rtl/slice $(DUAL_AGE_SOURCE)/rtl/slice > /dev/null || levels="slice top"; \
	for level in $$levels; do \
	  mkdir -p $(DUAL_AGE_BUILD)/irc_$$level/equiv; \
	  if $(MAKE) --no-print-directory dual-age-equiv-$$level-2.1 > $(DUAL_AGE_BUILD)/irc_$$level/equiv/selftest.log 2>&1; then \
	    echo "the equivalence job proved the routed 2.1 $$level equal to the 2.2 RTL"; exit 1; \
	  fi; \
	  tail -n 2 $(DUAL_AGE_BUILD)/irc_$$level/equiv/selftest.log; \
	  echo "the equivalence job fails on the routed 2.1 $$level against the 2.2 RTL, as it should"; \
	done

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: dual-age-signoff-slice dual-age-signoff-top dual-age-signoff-runs

# The slice's run first: the top's looks for it when it starts.
dual-age-signoff-slice:
	$(SIGNOFF) run signoff/irc_slice-dual-age.toml --out $(DUAL_AGE_RUNS)/irc_slice-dual-age $(SIGNOFF_FLAGS)

dual-age-signoff-top:
	$(SIGNOFF) run signoff/irc_top-dual-age.toml --out $(DUAL_AGE_RUNS)/irc_top-dual-age $(SIGNOFF_FLAGS) \
	  -D slice_run=$(patsubst $(CURDIR)/%,%,$(DUAL_AGE_RUNS))/irc_slice-dual-age

dual-age-signoff-runs:
	status=0; \
	for run in dual-age-signoff-slice dual-age-signoff-top; do \
	  $(MAKE) --no-print-directory $$run || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# The project's own checks on the 2.2 build
# -----------------------------------------------------------------------------

.PHONY: dual-age-xcheck dual-age-scan dual-age-flat-timing dual-age-own

# The scan shift through every chain of both ECO netlists
DUAL_AGE_NETLISTS = SLICE_FINAL_NETLIST=$(call dual_age_final,irc_slice)/irc_slice.v \
                    TOP_FINAL_NETLIST=$(call dual_age_final,irc_top)/irc_top.v

dual-age-scan: $(call dual_age_final,irc_slice)/irc_slice.v $(call dual_age_final,irc_top)/irc_top.v
	$(DUAL_AGE_MAKE) $(DUAL_AGE_NETLISTS) scan-slice scan-top

# Flat timing of the top and its slices from both sign-off runs
DUAL_AGE_SLICE_RUN ?= $(DUAL_AGE_RUNS)/irc_slice-dual-age
DUAL_AGE_TOP_RUN   ?= $(DUAL_AGE_RUNS)/irc_top-dual-age

dual-age-flat-timing:
	$(DUAL_AGE_MAKE) SLICE_RUN=$(DUAL_AGE_SLICE_RUN) TOP_RUN=$(DUAL_AGE_TOP_RUN) flat-timing

# The short four-state run from X on the 2.2 RTL
dual-age-xcheck: $(DUAL_AGE_SOURCE)/applied
	$(DUAL_AGE_MAKE) xcheck

# The slice's proof takes most of an hour, so it runs beside a top
# sign-off run and not here.
dual-age-own:
	$(call run_steps,dual-age-diff-selftest dual-age-equiv-selftest dual-age-equiv-top \
	  dual-age-xcheck dual-age-scan dual-age-flat-timing)

endif
