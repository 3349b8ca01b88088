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
.PHONY: all synth synth-slice synth-top cmul-counts macros unit bench test ci \
        check-withdrawn check-withdrawn-selftest equiv-slice equiv-placed-slice \
        early-slice early-top clean FORCE

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# Packages first, then the modules of each level.
packages   = $(sort $(wildcard $(1)/*_pkg.sv))
modules    = $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
COMMON_RTL := $(call packages,rtl/common) $(call modules,rtl/common)
SLICE_RTL  := $(COMMON_RTL) $(call packages,rtl/slice) $(call modules,rtl/slice)
TOP_RTL    := $(SLICE_RTL) $(call packages,rtl/top) $(call modules,rtl/top)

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

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

UNIT_TESTS := $(basename $(notdir $(wildcard tests/unit/*.f)))

unit: $(addprefix unit-,$(UNIT_TESTS))

unit-%: FORCE
	$(call unit_test,tests/unit/$*.f,$(BUILD)/tests/unit/$*.log)

# The bench, its runs and the clock period come from the top's design file.
DESIGN_TOP   := designs/irc_top.json
design_value  = $(shell $(PYTHON) -c 'import glob, json; d = json.load(open("$(DESIGN_TOP)")); b = d["bench"]; print($(1))')
BENCH_RUNS   := $(if $(wildcard $(DESIGN_TOP)),$(shell seq 1 $(call design_value,len(b["plusargs"]))))
BENCH_FILES   = $(call design_value," ".join(d["files"] + sorted(set(glob.glob("models/*.sv")) - set(d["files"])) + b["files"]))
BENCH_INC     = $(call design_value," ".join((d.get("inc") or []) + (b.get("inc") or [])))

bench: $(DESIGN_TOP) $(addprefix bench-,$(BENCH_RUNS))
	@test -n "$(BENCH_RUNS)" || { echo "$(DESIGN_TOP) names no bench run"; exit 1; }

bench-%: $(DESIGN_TOP) FORCE
	$(call bench_run,$(call design_value,b["top"]),$(BENCH_FILES),$(BENCH_INC),$(call design_value,b["plusargs"][$* - 1]),$(call design_value,d["clocks"][0]["period_ns"]),$(BUILD)/tests/bench/run$*.log)

test: unit bench

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

NETLISTS = $(SLICE_SYNTH)/irc_slice.v $(TOP_SYNTH)/irc_top.v \
           $(wildcard $(SLICE_PLACED_NETLIST) $(BUILD)/irc_top/results/asap7/irc_top/base/3_place.v)

check-withdrawn: $(SLICE_SYNTH)/irc_slice.v $(TOP_SYNTH)/irc_top.v
	$(PYTHON) scripts/check_withdrawn_macro.py $(NETLISTS)

# The check must fail on a netlist that holds the withdrawn shape.
check-withdrawn-selftest:
	@if $(PYTHON) scripts/check_withdrawn_macro.py tests/cases/withdrawn_macro.v; then \
	  echo "check_withdrawn_macro.py passed a netlist with fakeram_256x64"; exit 1; \
	else \
	  echo "check_withdrawn_macro.py fails on tests/cases/withdrawn_macro.v, as it should"; \
	fi

quick-%: FORCE
	$(SIGNOFF) run signoff/irc_$*.toml --only lock,design,bench

early-slice: $(SLICE_PLACED_DEF)
	$(SIGNOFF) run signoff/irc_slice.toml --early $<

early-top: $(TOP_SYNTH)/irc_top.v
	$(SIGNOFF) run signoff/irc_top.toml --early $<

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, also after a failure, and the count closes the log.
CI_STEPS := quick-top quick-slice unit synth flow-ci equiv-placed-slice early-slice early-top \
            check-withdrawn check-withdrawn-selftest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/irc_slice $(BUILD)/irc_top $(BUILD)/tests $(BUILD)/macros.mk

FORCE:
