# ============================================================================
# Makefile  --  synthesis, tests and checks of Farmington-IRC
# ============================================================================

BUILD   ?= $(CURDIR)/build
THREADS ?= 4
PYTHON  ?= python3
SIGNOFF ?= signoff

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all doc-images synth synth-slice synth-top cmul-counts macros unit bench bench-ports test ci \
        check-withdrawn check-withdrawn-selftest check-withdrawn-layout equiv-slice equiv-placed-slice equiv-freeze \
        early-slice early-top clean FORCE

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# Packages first, then the modules of each level. RTL_DIR names another
# copy of the sources, such as the derivative's patched one.
RTL_DIR    ?= rtl
packages   = $(sort $(wildcard $(1)/*_pkg.sv))
modules    = $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
COMMON_RTL := $(call packages,$(RTL_DIR)/common) $(call modules,$(RTL_DIR)/common)
SLICE_RTL  := $(COMMON_RTL) $(call packages,$(RTL_DIR)/slice) $(call modules,$(RTL_DIR)/slice)
TOP_RTL    := $(SLICE_RTL) $(call packages,$(RTL_DIR)/top) $(call modules,$(RTL_DIR)/top)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and its settings, and is
# rewritten only when they change, so that new file dates alone redo nothing.
#
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; $(SYNTH) --version; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SLICE_SYNTH := $(BUILD)/irc_slice/synth
TOP_SYNTH   := $(BUILD)/irc_top/synth
SYNTH_TOOLS := tools/synth.tcl tools/tools.mk

all: synth cmul-counts macros irc_top-place

synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/irc_slice.v $(SLICE_SYNTH)/irc_slice.sdc
synth-top: $(TOP_SYNTH)/irc_top.v $(TOP_SYNTH)/irc_top.sdc

$(SLICE_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$@,$(SLICE_RTL) constraints/irc_slice.func.sdc $(SYNTH_TOOLS),irc_slice)

$(SLICE_SYNTH)/irc_slice.v: $(SLICE_SYNTH)/inputs.sha256
	$(call synthesize,irc_slice,$(SLICE_RTL),constraints/irc_slice.func.sdc,$(@D),,,$(THREADS))

# The slices are black boxes here; layout backs them with the slice's views.
$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$@,$(TOP_RTL) constraints/irc_top.func.sdc $(SYNTH_TOOLS),irc_top)

$(TOP_SYNTH)/irc_top.v: $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,irc_top,$(TOP_RTL),constraints/irc_top.func.sdc,$(@D),,irc_slice,$(THREADS))

# The flow reads the functional constraints beside the netlist.
$(SLICE_SYNTH)/irc_slice.sdc: constraints/irc_slice.func.sdc FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(TOP_SYNTH)/irc_top.sdc: constraints/irc_top.func.sdc FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# ----------------------------------------------------------------------------
# Slice size against NUM_CMUL
# ----------------------------------------------------------------------------

# Each count sets the parameter on the synthesis command line only; the RTL
# keeps its default and the top never overrides it.
CMUL_VALUES := 1 2 3

$(BUILD)/irc_slice/cmul%/inputs.sha256: FORCE
	$(call stamp,$@,$(SLICE_RTL) constraints/irc_slice.func.sdc $(SYNTH_TOOLS),NUM_CMUL=$*)

$(BUILD)/irc_slice/cmul%/irc_slice.v: $(BUILD)/irc_slice/cmul%/inputs.sha256
	$(call synthesize,irc_slice,$(SLICE_RTL),constraints/irc_slice.func.sdc,$(@D),NUM_CMUL=$*,,$(THREADS))

# Worst slack twice: by the estimate of the layout that synthesis builds for,
# and by ideal clocks with fan-out wires before any repair.
$(BUILD)/irc_slice/cmul_counts.txt: $(foreach value,$(CMUL_VALUES),$(BUILD)/irc_slice/cmul$(value)/irc_slice.v)
	@{ printf "%-9s %8s %10s %10s %12s %12s\n" NUM_CMUL cells registers area_um2 estimate_ps ideal_ps; \
	  for value in $(CMUL_VALUES); do \
	    folder=$(BUILD)/irc_slice/cmul$$value; \
	    estimate=$$(sed -n 's/.*met with \([0-9.]*\) ps.*/\1/p; s/.*missed by \([0-9.]*\) ps.*/-\1/p' \
	      $$folder/irc_slice.log | head -n 1); \
	    awk -v value=$$value -v estimate=$$estimate '/^cells/ {cells = $$2} /^registers/ {registers = $$2} \
	      /^area/ {area = $$2} /^worst slack/ {slack = $$3} \
	      END {printf "%-9s %8s %10s %10s %12s %12.1f\n", value, cells, registers, area, estimate, slack}' \
	      $$folder/irc_slice.results.txt; \
	  done; } > $@
	@cat $@

cmul-counts: $(BUILD)/irc_slice/cmul_counts.txt

# ----------------------------------------------------------------------------
# Macro list for the flow
# ----------------------------------------------------------------------------

# Rewritten only when its content changes, as the floorplan depends on it.
$(BUILD)/macros.mk: scripts/make_macro_list.py $(TOP_RTL) FORCE
	$(PYTHON) scripts/make_macro_list.py --out $@.new $(TOP_RTL)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

macros: $(BUILD)/macros.mk

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

-include flow/flow.mk

SLICE_PLACED_DEF     ?= $(BUILD)/irc_slice/results/asap7/irc_slice/base/3_place.def
SLICE_PLACED_NETLIST ?= $(BUILD)/irc_slice/results/asap7/irc_slice/base/3_place.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv-slice: $(SLICE_SYNTH)/irc_slice.v
	$(call equivalence,irc_slice,$(SLICE_SYNTH)/irc_slice.words.v,$<,$(SLICE_SYNTH)/stages,core_clk,$(BUILD)/irc_slice/equiv/synth)

equiv-placed-slice: $(SLICE_PLACED_NETLIST) $(SLICE_SYNTH)/irc_slice.v
	$(call equivalence,irc_slice,$(SLICE_SYNTH)/irc_slice.words.v,$<,$(SLICE_SYNTH)/stages,core_clk,$(BUILD)/irc_slice/equiv/placed)

# The slice's RTL against that of the RTL freeze, through the freeze's
# netlist: the current RTL is the reference, the netlist is synthesized from
# the frozen files taken out of the repository's history.
RTL_FREEZE  ?= f10053a
FREEZE_DIR  := $(BUILD)/irc_slice/freeze

equiv-freeze: $(SLICE_SYNTH)/irc_slice.v
	rm -rf $(FREEZE_DIR)
	mkdir -p $(FREEZE_DIR)/source
	git archive $(RTL_FREEZE) rtl constraints/irc_slice.func.sdc | tar -x -C $(FREEZE_DIR)/source
	git diff --stat $(RTL_FREEZE) -- rtl
	$(call synthesize,irc_slice,$(addprefix $(FREEZE_DIR)/source/,$(SLICE_RTL)),$(FREEZE_DIR)/source/constraints/irc_slice.func.sdc,$(FREEZE_DIR)/synth,,,$(THREADS))
	$(call equivalence,irc_slice,$(SLICE_SYNTH)/irc_slice.words.v,$(FREEZE_DIR)/synth/irc_slice.v,$(FREEZE_DIR)/synth/stages,core_clk,$(FREEZE_DIR)/equiv)

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Slice mutant 95 (bcast_hold_q resets to 1) is drawn afresh from the current
# RTL and proved equivalent by Yosys and ABC. ABC exits with 0 whatever its
# verdict, so both result lines are looked for in the log.
.PHONY: mutant-proofs mutant-proofs-selftest

MUTANT_BUILD ?= $(BUILD)/mutants/m95
MUTANT_PROOF := PYTHON=$(PYTHON) tests/mutants/m95/prove.sh

mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@$(MUTANT_PROOF) $(MUTANT_BUILD) "bcast_hold_q  <= 1'b0;" "bcast_hold_q  <= 1'b1;" \
	  > $(MUTANT_BUILD)/prove.log 2>&1 || { tail -n 20 $(MUTANT_BUILD)/prove.log; exit 1; }
	@grep -E "asserted|Networks are" $(MUTANT_BUILD)/prove.log || true
	@grep -q "No output asserted in 4 frames" $(MUTANT_BUILD)/prove.log && \
	 grep -q "Networks are equivalent" $(MUTANT_BUILD)/prove.log || \
	 { echo "mutant 95 was not proved equivalent, see $(MUTANT_BUILD)/prove.log"; exit 1; }

# The proof must find a counterexample for a slice whose cred_paired resets
# to 1. A build that stops early fails the test as well.
mutant-proofs-selftest:
	@mkdir -p $(MUTANT_BUILD)/control
	@$(MUTANT_PROOF) $(MUTANT_BUILD)/control "cred_paired    <= 1'b0;" "cred_paired    <= 1'b1;" \
	  > $(MUTANT_BUILD)/control/prove.log 2>&1 || { tail -n 20 $(MUTANT_BUILD)/control/prove.log; exit 1; }
	@grep -E "asserted|Networks are" $(MUTANT_BUILD)/control/prove.log || true
	@if grep -q "Networks are equivalent" $(MUTANT_BUILD)/control/prove.log; then \
	  echo "the mutant proof passed a slice whose cred_paired resets to 1"; exit 1; \
	fi
	@grep -q "was asserted in frame" $(MUTANT_BUILD)/control/prove.log || \
	 { echo "the mutant proof gave no counterexample, see $(MUTANT_BUILD)/control/prove.log"; exit 1; }
	@echo "the mutant proof fails on a slice whose cred_paired resets to 1, as it should"

# Slice mutant 90 (the joint load's first-word test stuck at 1) and top mutant
# 99 (the engine's half context loaded while idle), each drawn afresh from the
# current RTL. Each script exits 0 only on a proof.
.PHONY: mutant-proofs-90 mutant-proofs-99

# The proof of mutant 90 with every x value free takes about 9 minutes; a
# run without a verdict stops after M90_TIMEOUT and fails.
M90_TIMEOUT ?= 20m

mutant-proofs-90:
	@mkdir -p $(BUILD)/mutants/m90
	timeout $(M90_TIMEOUT) tests/mutants/m90/prove.sh $(BUILD)/mutants/m90 "if (pair_valid && pair_index == 3'd0) begin" \
	  "if (pair_valid && 1'b1) begin" > $(BUILD)/mutants/m90/prove.log 2>&1 \
	  || { tail -n 20 $(BUILD)/mutants/m90/prove.log; echo "mutant 90: no proof within $(M90_TIMEOUT)"; exit 1; }
	@tail -n 1 $(BUILD)/mutants/m90/prove.log

mutant-proofs-99:
	@mkdir -p $(BUILD)/mutants/m99
	PYTHON=$(PYTHON) tests/mutants/m99/prove.sh $(BUILD)/mutants/m99 "        if (start) begin" \
	  "        if (1'b1) begin" > $(BUILD)/mutants/m99/prove.log 2>&1 \
	  || { tail -n 20 $(BUILD)/mutants/m99/prove.log; exit 1; }
	@tail -n 1 $(BUILD)/mutants/m99/prove.log

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

UNIT_TESTS  := $(basename $(notdir $(wildcard tests/unit/*.f)))

unit: $(addprefix unit-,$(UNIT_TESTS))

unit-%: FORCE
	$(call unit_test,tests/unit/$*.f,$(BUILD)/tests/unit/$*.log)

# Kit cell models, for the kit cells that the RTL holds (clock gates and the
# reset bypass) and for the netlists
CHECKS         ?= $(BUILD)/checks
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(CHECKS)/cells/asap7_cells.v
KIT_MODELS     := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

$(CELL_MODELS): $(KIT_MODELS)
	mkdir -p $(@D)
	for vt in R L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@.new
	mv $@.new $@

# The bench, its runs and the clock period come from the top's design file.
DESIGN_TOP   ?= designs/irc_top.json
design_value  = $(shell $(PYTHON) -c 'import glob, json; d = json.load(open("$(DESIGN_TOP)")); b = d["bench"]; print($(1))')
BENCH_RUNS   := $(if $(wildcard $(DESIGN_TOP)),$(shell seq 1 $(call design_value,len(b["plusargs"]))))
BENCH_FILES   = $(call design_value," ".join(d["files"] + sorted(set(glob.glob("models/*.sv")) - set(d["files"])) + b["files"]))
BENCH_INC     = $(call design_value," ".join((d.get("inc") or []) + (b.get("inc") or [])))

bench: $(DESIGN_TOP) $(addprefix bench-,$(BENCH_RUNS))
	@test -n "$(BENCH_RUNS)" || { echo "$(DESIGN_TOP) names no bench run"; exit 1; }

bench-%: $(DESIGN_TOP) $(CELL_MODELS) FORCE
	$(call bench_run,$(call design_value,b["top"]),$(CELL_MODELS) $(BENCH_FILES),$(BENCH_INC),$(call design_value,b["plusargs"][$* - 1]),$(call design_value,d["clocks"][0]["period_ns"]),$(BUILD)/tests/bench/run$*.log)

# The same runs around a wrapper that also checks slice ports, which the
# sign-off bench may not reach.
PORT_BENCH ?= tests/ports/irc_tb_ports.sv
PORT_TOP   ?= irc_tb_ports
PORT_LOGS  ?= $(BUILD)/tests/ports

bench-ports: $(DESIGN_TOP) $(addprefix bench-ports-,$(BENCH_RUNS))

bench-ports-%: $(DESIGN_TOP) $(CELL_MODELS) FORCE
	$(call bench_run,$(PORT_TOP),$(CELL_MODELS) $(BENCH_FILES) $(PORT_BENCH),$(BENCH_INC),$(call design_value,b["plusargs"][$* - 1]),$(call design_value,d["clocks"][0]["period_ns"]),$(PORT_LOGS)/run$*.log)

# One run that the design file does not list, given by its plusargs and
# logged under its own name
PORT_PLUSARGS ?=
PORT_RUN      ?= extra

bench-ports-extra: $(DESIGN_TOP) $(CELL_MODELS) FORCE
	@test -n "$(PORT_PLUSARGS)" || { echo "bench-ports-extra needs PORT_PLUSARGS"; exit 1; }
	$(call bench_run,$(PORT_TOP),$(CELL_MODELS) $(BENCH_FILES) $(PORT_BENCH),$(BENCH_INC),$(PORT_PLUSARGS),$(call design_value,d["clocks"][0]["period_ns"]),$(PORT_LOGS)/$(PORT_RUN).log)

test: unit bench bench-ports

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

NETLISTS = $(SLICE_SYNTH)/irc_slice.v $(TOP_SYNTH)/irc_top.v \
           $(wildcard $(SLICE_PLACED_NETLIST) $(BUILD)/irc_top/results/asap7/irc_top/base/3_place.v)

check-withdrawn: $(SLICE_SYNTH)/irc_slice.v $(TOP_SYNTH)/irc_top.v
	$(PYTHON) scripts/check_withdrawn_macro.py $(NETLISTS)

# Every netlist that the flow writes for a signed-off layout, each required:
# synthesis, placement, the routed design and the ECO's result, at 1.0 and
# for the 1.1 patch.
LAYOUT_NETLISTS = $(foreach level,irc_slice irc_top,$(BUILD)/$(level)/synth/$(level).v \
                    $(call results,$(level))/3_place.v $(call results,$(level))/6_final.v \
                    $(call eco_results,$(level))/6_final.v) \
                  $(if $(DUAL_INNER),,$(BUILD)/irc_top-eco/synth/irc_top.v $(BUILD)/irc_top-eco/final/irc_top.v)

check-withdrawn-layout:
	@for netlist in $(LAYOUT_NETLISTS); do \
	  test -f $$netlist || { echo "check-withdrawn-layout: $$netlist is missing"; exit 1; }; \
	done
	$(PYTHON) scripts/check_withdrawn_macro.py $(LAYOUT_NETLISTS)

# The check must fail on a netlist that holds the withdrawn shape.
check-withdrawn-selftest:
	@if $(PYTHON) scripts/check_withdrawn_macro.py tests/cases/withdrawn_macro.v; then \
	  echo "check_withdrawn_macro.py passed a netlist with fakeram_256x64"; exit 1; \
	else \
	  echo "check_withdrawn_macro.py fails on tests/cases/withdrawn_macro.v, as it should"; \
	fi

# The top's run draws mutants over every module, the slice's own tested
# where it stands in the top's bench.
quick-top: FORCE
	$(SIGNOFF) run signoff/irc_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/quick_top

quick-slice: FORCE
	$(SIGNOFF) run signoff/irc_slice.toml --only lock,design,bench --out $(BUILD)/signoff/quick_slice

early-slice: $(SLICE_PLACED_DEF)
	$(SIGNOFF) run signoff/irc_slice.toml --early $< --out $(BUILD)/signoff/early_slice

early-top: $(TOP_SYNTH)/irc_top.v irc_slice-views-placed
	$(SIGNOFF) run signoff/irc_top.toml --early $< --out $(BUILD)/signoff/early_top \
	  -D slice_views=build/irc_slice/abstract_placed

# ----------------------------------------------------------------------------
# Supply sources of the top
# ----------------------------------------------------------------------------

# The sign-off configuration includes the committed copy; its [[rebuilt]]
# entry holds it equal to this one.
$(BUILD)/irc_top/final/bumps.toml: $(BUILD)/irc_top/final/bumps.csv scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $< --out $@

bump-sources: $(BUILD)/irc_top/final/bumps.toml

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, also after a failure, and the count closes the log. The
# releases from 2.0 on build their sources from one another, so their steps
# share one lane; the 1.x steps and the flow run in a lane of their own
# beside it, which keeps the run near 20 minutes.
CI_LANE_BASE := quick-top quick-slice eco-check-patch eco-quick unit bench-ports synth flow-ci equiv-placed-slice early-slice \
                early-top check-withdrawn check-withdrawn-selftest
CI_LANE_DUAL := dual-check-patch dual-quick dual-bench-ports dual-bench-credits dual-bench-past-bound-selftest \
                dual-eco-check-patch dual-eco-quick dual-eco-bench-hold-rule-ci dual-age-check-patch dual-age-quick \
                dual-age-bench-age-ci hold-rule-probes
CI_STEPS     := $(CI_LANE_BASE) $(CI_LANE_DUAL)
CI_LOGS      := $(BUILD)/ci

# $(call ci_lane,STEPS,LOG): the steps one after another into LOG, each
# closed by its result and wall time
define ci_lane
	for step in $(1); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "=== $$step passed after $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "=== $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done > $(2) 2>&1
endef

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@{ $(call ci_lane,$(CI_LANE_BASE),$(CI_LOGS)/base.log); } & base=$$!; \
	{ $(call ci_lane,$(CI_LANE_DUAL),$(CI_LOGS)/dual.log); } & dual=$$!; \
	wait $$base; wait $$dual; \
	cat $(CI_LOGS)/base.log $(CI_LOGS)/dual.log; \
	passed=$$(grep -c '^=== .* passed after' $(CI_LOGS)/base.log $(CI_LOGS)/dual.log | awk -F: '{n += $$2} END {print n}'); \
	failed=$$(grep -c '^=== .* FAILED after' $(CI_LOGS)/base.log $(CI_LOGS)/dual.log | awk -F: '{n += $$2} END {print n}'); \
	total=$$(echo $(CI_STEPS) | wc -w); \
	if [ $$((passed + failed)) -ne $$total ]; then failed=$$((total - passed)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/irc_slice $(BUILD)/irc_top $(BUILD)/tests $(BUILD)/macros.mk

FORCE:

# ----------------------------------------------------------------------------
# Project sign-off checks
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-own signoff-run-slice signoff-run-top signoff-run-eco signoff-runs signoff-release signoff-release-eco check-floorplan check-floorplan-selftest check-targets \
        check-targets-selftest xcheck xcheck-selftest scan-shift scan-slice scan-top scan-selftest \
        flat-timing flat-timing-selftest own-selftest

CHECKS       ?= $(BUILD)/checks
SIGNOFF_RUNS ?= $(BUILD)/signoff
SLICE_RUN    ?= $(SIGNOFF_RUNS)/irc_slice
TOP_RUN      ?= $(SIGNOFF_RUNS)/irc_top

SLICE_FINAL_NETLIST := $(call eco_results,irc_slice)/6_final.v
TOP_FINAL_NETLIST   := $(call eco_results,irc_top)/6_final.v

# Every release to GDS, the earlier layouts against releases/manifest.sha256,
# the 2.2 sign-off runs, then every release's own checks, each run after a
# failure. The earlier configurations keep the verdicts of their release
# runs. Their checks of targets and flat timing read those runs, so they run
# in make signoff-all-configurations, which signs off all nine.
SIGNOFF_BUILD := synth-slice irc_slice-def irc_slice-final irc_slice-views synth-top irc_top-def irc_top-final irc_top-bumps \
                 bump-sources eco-final dual-build dual-eco-layout dual-age-layout
SIGNOFF_STEPS  = release-manifest-check signoff-runs-dual-age $(EARLIER_OWN_STEPS) dual-age-check-patch dual-age-own-all
ALL_OWN_STEPS := signoff-own signoff-scripts eco-clocks check-withdrawn-layout check-floorplan eco-check-patch \
                 dual-check-patch dual-own dual-eco-check-patch dual-eco-own-all dual-age-check-patch dual-age-own-all
OWN_STEPS     := check-targets xcheck scan-slice scan-top scan-eco eco-diff-selftest flat-timing

define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

signoff:
	@start=$$(date +%s); $(MAKE) --no-print-directory $(SIGNOFF_BUILD); status=$$?; \
	echo "=== layouts exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
	$(call run_timed_steps,$(SIGNOFF_STEPS))

signoff-own:
	$(call run_steps,$(OWN_STEPS))

# Each whole run writes its figures to runs/signoff.csv. A release run
# can't record, so signoff-release runs both levels again with the release
# bars into folders of their own, once make signoff has passed.
SIGNOFF_FLAGS ?= --record
RELEASE_RUNS  ?= $(SIGNOFF_RUNS)/release

signoff-run-slice:
	$(SIGNOFF) run signoff/irc_slice.toml $(SIGNOFF_FLAGS)

signoff-run-top:
	$(SIGNOFF) run signoff/irc_top.toml $(SIGNOFF_FLAGS)

signoff-run-eco:
	$(SIGNOFF) run signoff/irc_top-eco.toml $(SIGNOFF_FLAGS)

# The top runs one at a time, each to its end, and a slice's run beside
# the top run before its own top's. A slice's run comes before its top's,
# since a top's run looks for it when it starts to judge the slice's GDS.
# Two top runs side by side outgrew the machine's 47 GB, and the kernel
# killed one; a slice run beside a top run fits, and so does the 2.1
# slice's equivalence proof. That proof took 27 minutes beside two runs in
# development but 52 beside the first top run and the 2.0 slice's run of
# a release run, so it goes beside the 2.0 top's run, which has no other
# company.
SIGNOFF_PAIRS := signoff-run-slice signoff-run-top+signoff-run-slice-dual \
                 signoff-run-eco+signoff-run-slice-dual-eco \
                 signoff-run-top-dual+dual-eco-equiv-slice signoff-run-top-dual-eco

signoff-runs:
	@mkdir -p $(SIGNOFF_RUNS)
	status=0; \
	for pair in $(SIGNOFF_PAIRS); do \
	  pids=; \
	  for run in $$(echo $$pair | tr + ' '); do \
	    { start=$$(date +%s); $(MAKE) --no-print-directory $$run > $(SIGNOFF_RUNS)/$$run.log 2>&1; rc=$$?; \
	      echo "$$run exit $$rc after $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_RUNS)/$$run.log; exit $$rc; } & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for run in $$(echo $$pair | tr + ' '); do tail -n 2 $(SIGNOFF_RUNS)/$$run.log; done; \
	done; \
	exit $$status

signoff-release:
	$(SIGNOFF) run signoff/irc_slice.toml --release --out $(RELEASE_RUNS)/irc_slice
	$(SIGNOFF) run signoff/irc_top.toml --release --out $(RELEASE_RUNS)/irc_top
	$(SIGNOFF) run signoff/irc_top-eco.toml --release --out $(RELEASE_RUNS)/irc_top-eco

# The release bars of release 1.1 alone
signoff-release-eco:
	$(SIGNOFF) run signoff/irc_top-eco.toml --release --out $(RELEASE_RUNS)/irc_top-eco

own-selftest: check-targets-selftest xcheck-selftest scan-selftest flat-timing-selftest check-floorplan-selftest

# Both levels are checked before the result is given.
check-floorplan:
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py irc_slice --def $(BUILD)/irc_slice/final/irc_slice.def \
	  --floorplan $(BUILD)/irc_slice/floorplan/floorplan.json --config flow/irc_slice/config.mk \
	  --netlist $(SLICE_SYNTH)/irc_slice.v || status=1; \
	$(PYTHON) scripts/check_floorplan.py irc_top --def $(BUILD)/irc_top/final/irc_top.def \
	  --floorplan $(BUILD)/irc_top/floorplan/floorplan.json --config flow/irc_top/config.mk \
	  --lef $(SLICE_ABSTRACT)/irc_slice.lef || status=1; \
	exit $$status

# The top's check must fail once one slice's scan input is cut off its chain.
check-floorplan-selftest:
	@mkdir -p $(CHECKS)/floorplan_selftest
	@sed 's/( u_slice3 scan_in\[2\] )//' $(BUILD)/irc_top/final/irc_top.def > $(CHECKS)/floorplan_selftest/broken.def
	@if $(PYTHON) scripts/check_floorplan.py irc_top --def $(CHECKS)/floorplan_selftest/broken.def \
	    --floorplan $(BUILD)/irc_top/floorplan/floorplan.json --config flow/irc_top/config.mk \
	    --lef $(SLICE_ABSTRACT)/irc_slice.lef > $(CHECKS)/floorplan_selftest/check.log 2>&1; then \
	  echo "the floorplan check passed a top with a slice's scan input cut off"; exit 1; \
	else \
	  grep "^FAIL" $(CHECKS)/floorplan_selftest/check.log; \
	  echo "the floorplan check fails on a top with a slice's scan input cut off, as it should"; \
	fi

# ----------------------------------------------------------------------------
# Targets of the final layouts
# ----------------------------------------------------------------------------

TARGET_INPUTS = --slice-def $(BUILD)/irc_slice/final/irc_slice.def --slice-netlist $(SLICE_SYNTH)/irc_slice.v \
                --slice-lef $(SLICE_ABSTRACT)/irc_slice.lef --top-def $(BUILD)/irc_top/final/irc_top.def

check-targets:
	$(PYTHON) scripts/check_targets.py $(TARGET_INPUTS) \
	  --slice-report $(SLICE_RUN)/report.json --top-report $(TOP_RUN)/report.json

# The check must fail on a slice whose drop is over its share.
check-targets-selftest:
	@mkdir -p $(CHECKS)/selftest
	@for level in irc_slice:1.4 irc_top:1.5; do \
	  name=$${level%:*}; \
	  digest=$$(sha256sum $(BUILD)/$$name/final/$$name.def | cut -d ' ' -f 1); \
	  echo "{\"figures\": {\"ir_drop_pct\": $${level#*:}}, \"inputs\": {\"$$name.def\": \"$$digest\"}}" \
	    > $(CHECKS)/selftest/$$name.json; \
	done
	@if $(PYTHON) scripts/check_targets.py $(TARGET_INPUTS) --slice-report $(CHECKS)/selftest/irc_slice.json \
	    --top-report $(CHECKS)/selftest/irc_top.json > $(CHECKS)/selftest/targets.log 2>&1; then \
	  echo "check_targets.py passed a slice drop of 1.4%"; exit 1; \
	else \
	  grep "FAIL" $(CHECKS)/selftest/targets.log; \
	  echo "check_targets.py fails on a slice drop of 1.4%, as it should"; \
	fi

# ----------------------------------------------------------------------------
# Cell models for simulation
# ----------------------------------------------------------------------------

# The kit models RVT cells only; the LVT and SLVT cells differ in the name's
# suffix alone, so each file is read three times under the three names.
# ----------------------------------------------------------------------------
# Four-state run from X
# ----------------------------------------------------------------------------

XCHECK_FILES = $(CELL_MODELS) $(TOP_RTL) models/fakeram7_128x64.sv tests/xcheck/irc_xcheck_tb.sv

xcheck: $(CELL_MODELS)
	$(call xcheck_run,irc_xcheck_tb,$(XCHECK_FILES),,$(CHECKS)/xcheck/run.log)

# The check must fail when it samples before the resets have acted.
xcheck-selftest: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/xcheck
	@if $(MAKE) --no-print-directory xcheck-early > $(CHECKS)/xcheck/selftest.log 2>&1; then \
	  echo "irc_xcheck_tb passed outputs sampled from time zero"; exit 1; \
	else \
	  grep "unknown" $(CHECKS)/xcheck/selftest.log | head -3; \
	  echo "irc_xcheck_tb fails on outputs sampled from time zero, as it should"; \
	fi

xcheck-early:
	$(call xcheck_run,irc_xcheck_tb,$(XCHECK_FILES),+arm_at_start,$(CHECKS)/xcheck/early.log)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_SHIFTER     := tests/scan/irc_scan_shifter.sv
SLICE_SCAN_FILES  = $(CELL_MODELS) models/fakeram7_128x64.sv $(SCAN_SHIFTER) tests/scan/irc_slice_scan_tb.sv
TOP_SCAN_FILES    = $(CELL_MODELS) models/fakeram7_128x64.sv $(SLICE_FINAL_NETLIST) $(SCAN_SHIFTER) tests/scan/irc_top_scan_tb.sv
TOP_CHAIN_CLOCKS := core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,core_clk,ctl_clk,link_clk

scan-shift: scan-slice scan-top

scan-slice: $(CELL_MODELS) $(SLICE_FINAL_NETLIST)
	@mkdir -p $(CHECKS)/scan_slice
	$(PYTHON) scripts/scan_check.py trace $(SLICE_FINAL_NETLIST) --chains 4 --domains core_clk,core_clk,core_clk,core_clk \
	  --out $(CHECKS)/scan_slice/trace.json --args $(CHECKS)/scan_slice/shift.args
	$(call scan_run,irc_slice_scan_tb,$(SLICE_SCAN_FILES) $(SLICE_FINAL_NETLIST),$(CHECKS)/scan_slice/shift.args,$(CHECKS)/scan_slice/run.log)
	$(PYTHON) scripts/scan_check.py judge $(CHECKS)/scan_slice/trace.json $(CHECKS)/scan_slice/run.log

# The top's core_clk chains run on through the slices' own chains, so the
# shift runs on both final netlists and the trace follows the slice's.
scan-top: scan-slice $(CELL_MODELS) $(TOP_FINAL_NETLIST)
	@mkdir -p $(CHECKS)/scan_top
	$(PYTHON) scripts/scan_check.py trace $(TOP_FINAL_NETLIST) --chains 10 --domains $(TOP_CHAIN_CLOCKS) \
	  --blocks irc_slice=$(CHECKS)/scan_slice/trace.json --out $(CHECKS)/scan_top/trace.json --args $(CHECKS)/scan_top/shift.args
	$(call scan_run,irc_top_scan_tb,$(TOP_SCAN_FILES) $(TOP_FINAL_NETLIST),$(CHECKS)/scan_top/shift.args,$(CHECKS)/scan_top/run.log)
	$(PYTHON) scripts/scan_check.py judge $(CHECKS)/scan_top/trace.json $(CHECKS)/scan_top/run.log

# The shift must fail on a slice netlist with one scan input left open.
scan-selftest: scan-slice
	@mkdir -p $(CHECKS)/scan_selftest
	@awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' $(SLICE_FINAL_NETLIST) \
	  > $(CHECKS)/scan_selftest/broken.v
	@if $(MAKE) --no-print-directory scan-broken > $(CHECKS)/scan_selftest/selftest.log 2>&1; then \
	  echo "the scan shift passed a slice with an open scan input"; exit 1; \
	else \
	  grep "FAIL" $(CHECKS)/scan_selftest/selftest.log | head -4; \
	  echo "the scan shift fails on a slice with an open scan input, as it should"; \
	fi

scan-broken:
	$(call scan_run,irc_slice_scan_tb,$(SLICE_SCAN_FILES) $(CHECKS)/scan_selftest/broken.v,$(CHECKS)/scan_slice/shift.args,$(CHECKS)/scan_selftest/run.log)
	$(PYTHON) scripts/scan_check.py judge $(CHECKS)/scan_slice/trace.json $(CHECKS)/scan_selftest/run.log

# ----------------------------------------------------------------------------
# Flat timing of the top with its slices
# ----------------------------------------------------------------------------

FLAT_RUNS := func-SS func-FF scan-SS scan-FF

flat-timing:
	@$(MAKE) --no-print-directory -k -j 4 $(addprefix flat-,$(FLAT_RUNS)); status=$$?; \
	echo "flat timing: $$(grep -h "^flat timing" $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat/$(run).log) | tr '\n' ' ')"; \
	exit $$status

flat-%: FORCE
	$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(SLICE_RUN),$(TOP_RUN),$(CHECKS)/flat/$*.log)

# The check must fail once the core clock's setup uncertainty leaves no slack.
flat-timing-selftest:
	@mkdir -p $(CHECKS)/flat_selftest
	@{ echo "source $(CURDIR)/constraints/irc_top.func.sdc"; \
	   echo "set_clock_uncertainty -setup 600 [get_clocks core_clk]"; } > $(CHECKS)/flat_selftest/tight.sdc
	@if $(MAKE) --no-print-directory flat-tight > $(CHECKS)/flat_selftest/selftest.log 2>&1; then \
	  echo "flat_timing.tcl passed 600 ps of setup uncertainty"; exit 1; \
	else \
	  grep "^flat" $(CHECKS)/flat_selftest/selftest.log | head -3; \
	  echo "flat_timing.tcl fails with 600 ps of setup uncertainty, as it should"; \
	fi

flat-tight:
	$(call flat_timing,func,SS,$(SLICE_RUN),$(TOP_RUN),$(CHECKS)/flat_selftest/tight.log,$(CHECKS)/flat_selftest/tight.sdc)

# ----------------------------------------------------------------------------
# Layout pictures of the README
# ----------------------------------------------------------------------------

# The flow's pictures of the final layouts, reduced to 800 pixels and a
# palette so that they stay small in the repository.
doc-images: doc/images/irc_slice.png doc/images/irc_top.png

doc/images/irc_slice.png: $(BUILD)/irc_slice/irc_slice_final.png
	convert $< -resize 800x -colors 256 $@

doc/images/irc_top.png: $(BUILD)/irc_top/irc_top_final.png
	convert $< -resize 800x -colors 256 $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of both levels with their manifests, each level's two netlists
# checked for the withdrawn macro before its manifest is written, then the
# read-back of every mode and corner. The views' rules are in flow/flow.mk.
.PHONY: handoff handoff-check handoff-check-selftest handoff-broken

handoff: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/manifest.csv)
	$(MAKE) --no-print-directory handoff-check

handoff-check: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/timing_check.txt)
	@cat $^

handoff_pairs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

define handoff_level
$(HANDOFF_DIR)/$(1)/manifest.csv: $(call handoff_views,$(1)) scripts/handoff_manifest.py
	$(PYTHON) scripts/check_withdrawn_macro.py $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).v \
	  $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)).pg.v
	$(PYTHON) scripts/handoff_manifest.py --records $(call handoff_logs,$(1)) --out $$@ $(call handoff_views,$(1))

$(HANDOFF_DIR)/$(1)/timing_check.txt: $(foreach pair,$(handoff_pairs),$(call handoff_logs,$(1))/readback_$(pair).txt) \
                                      scripts/handoff_timing_table.py
	$(PYTHON) scripts/handoff_timing_table.py --level $(1) --out $$@ $(foreach pair,$(handoff_pairs), \
	  $(call handoff_logs,$(1))/reference_$(pair).txt $(call handoff_logs,$(1))/readback_$(pair).txt)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# The read-back must fail on the slice's constraints with one input delay
# 1000 ps later.
handoff-check-selftest: $(HANDOFF_DIR)/irc_slice/timing_check.txt
	@mkdir -p $(HANDOFF_DIR)/selftest
	@awk '!done && /^set_input_delay/ && / -max / { $$2 = sprintf("%.4f", $$2 + 1000); done = 1 } { print }' \
	  $(HANDOFF_DIR)/irc_slice/irc_slice_func_SS.sdc > $(HANDOFF_DIR)/selftest/irc_slice_func_SS.sdc
	@diff $(HANDOFF_DIR)/irc_slice/irc_slice_func_SS.sdc $(HANDOFF_DIR)/selftest/irc_slice_func_SS.sdc | grep "^>" || true
	@if $(MAKE) --no-print-directory handoff-broken > $(HANDOFF_DIR)/selftest/selftest.log 2>&1; then \
	  echo "the read-back passed constraints with one input delay 1000 ps later"; exit 1; \
	else \
	  grep "FAIL" $(HANDOFF_DIR)/selftest/selftest.log; \
	  echo "the read-back fails on constraints with one input delay 1000 ps later, as it should"; \
	fi

handoff-broken:
	$(call handoff_readback,irc_slice,func,SS,$(HANDOFF_DIR)/selftest/irc_slice_func_SS.sdc,$(HANDOFF_DIR)/selftest/readback_func_SS.txt)
	$(PYTHON) scripts/handoff_timing_table.py --level irc_slice --out $(HANDOFF_DIR)/selftest/timing_check.txt \
	  $(call handoff_logs,irc_slice)/reference_func_SS.txt $(HANDOFF_DIR)/selftest/readback_func_SS.txt

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------

include eco/eco.mk

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

include dual/dual.mk

# ----------------------------------------------------------------------------
# Release 2.1
# ----------------------------------------------------------------------------

include eco/release-2.1.mk
include eco/layout-2.1.mk
include eco/release-2.2.mk
include eco/layout-2.2.mk
include eco/age-runs-2.2.mk
include eco/hold-rule-probes.mk
include releases/releases.mk
