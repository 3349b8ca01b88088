# ============================================================================
# tools.mk  --  tool commands and the recipes that call them
# ============================================================================

# Read once, as the Makefile and the layout flow both include it.
ifndef TOOLS_MK_READ
TOOLS_MK_READ := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH   ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl

EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

# ----------------------------------------------------------------------------
# Libraries of the equivalence job
# ----------------------------------------------------------------------------

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS    := $(foreach vt,RVT LVT SLVT, \
                 $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(KIT_LIB_DIR)/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,RTL FILES,SDC,OUT DIR,PARAMETERS,BLACK BOXES,THREADS)
define synthesize
	rm -rf $(4)/stages
	mkdir -p $(4)
	$(SYNTH) $(SYNTH_SCRIPT) top $(1) files "$(strip $(2))" sdc $(3) out $(4) \
	  params "$(strip $(5))" blackboxes "$(strip $(6))" threads $(7) > $(4)/$(1).log 2>&1 \
	  || { tail -20 $(4)/$(1).log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(4)/$(1).log
endef

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------

# The reference is the RTL as synthesis read it, in word-level cells with the
# netlist's flip-flops under their names, so that registers pair one to one and
# only the logic between them is proved. The checker takes no path through a
# link and no input in its own folder, so the job runs in the real folder with
# its inputs one level below. Scan outputs leave both designs and scan_en is
# held at 0, so that a netlist with stitched chains compares in functional
# mode. Each stitched flop then has a reader on its scan input that the RTL
# lacks, which the control rule refuses, so the rule is off and clocks and
# clears are held to plain forms instead.
#
# $(call equivalence,TOP,REFERENCE,NETLIST,HINTS DIR,CLOCKS,JOB DIR)
define equivalence
	rm -rf $(6)
	mkdir -p $(6)/in
	$(call without_scan_out,$(2),$(6)/in/reference.v)
	$(call without_scan_out,$(3),$(6)/in/netlist.v)
	cp -r $(4) $(6)/in/hints
	{ echo "input_paths: [in/reference.v, in/netlist.v]"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(KIT_LIBS)))]"; \
	  echo "coarse_cells: words"; \
	  echo "golden_x: free"; \
	  echo "controls: plain"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(5)))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: [in/hints]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; } > $(6)/job.yaml
	cd $$(realpath $(6)) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; echo "equivalence of $(3): not proved"; exit 1; }
	grep -h "Verdict" $(6)/run.log
endef

# $(call without_scan_out,NETLIST,COPY)
define without_scan_out
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", text, count=1); \
	  wire = re.search(r"\bwire(\s*\[[^]]*\])?\s+scan_out\s*;", text); \
	  text = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", "" if wire else r"wire\1 scan_out;", text); \
	  open(sys.argv[2], "w").write(text)' $(1) $(2)
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# A unit test names its files in a list whose last entry is the testbench; it
# passes when the simulator exits 0 and the bench prints a line with PASS and
# its own name.
#
# $(call unit_test,FILE LIST,LOG)
define unit_test
	mkdir -p $(dir $(2))
	top=$$(basename $$(tail -n 1 $(1)) .sv); \
	$(SIM) sim -f $(1) --top $$top --seed 1 > $(2) 2>&1 \
	  && grep "PASS" $(2) | grep -q "$$top" \
	  && echo "PASS $$top" \
	  || { tail -20 $(2); echo "FAIL $$top"; exit 1; }
endef

# The top-level bench runs once for each set of plusargs, with the clock
# period last, as the sign-off run gives it; it passes on a last line of
# BENCH PASS.
#
# $(call bench_run,TOP,FILES,INCLUDE DIRS,PLUSARGS,PERIOD NS,LOG)
define bench_run
	mkdir -p $(dir $(6))
	$(SIM) sim $(foreach dir,$(3),-I $(dir)) $(2) --top $(1) --seed 1 $(4) +period_ns=$(5) > $(6) 2>&1 \
	  && tail -n 1 $(6) | grep -q "BENCH PASS" \
	  && echo "PASS $(1) $(4)" \
	  || { tail -20 $(6); echo "FAIL $(1) $(4)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Project checks: four-state reset run, scan shift and flat timing
# ----------------------------------------------------------------------------

CHECK_TIMEOUT ?= 600

# The bench prints XCHECK PASS only when no control output was unknown.
#
# $(call xcheck_run,TOP,FILES,PLUSARGS,LOG)
define xcheck_run
	mkdir -p $(dir $(4))
	timeout $(CHECK_TIMEOUT) $(SIM) sim $(2) --top $(1) --seed 1 $(3) > $(4) 2>&1 \
	  && grep -q "^XCHECK PASS" $(4) \
	  && grep -h "^xcheck" $(4) \
	  || { grep -h "ERROR\|error\|^xcheck" $(4) | head -20; echo "FAIL $(1)"; exit 1; }
endef

# A netlist shifts from X with the kit's cell models and no timing; the
# arguments file gives the cycle count.
#
# $(call scan_run,TOP,FILES,ARGUMENTS FILE,LOG)
define scan_run
	mkdir -p $(dir $(4))
	timeout $(CHECK_TIMEOUT) $(SIM) sim $(2) --top $(1) --seed 1 -nospecify -f $(3) > $(4) 2>&1 \
	  || { tail -20 $(4); echo "FAIL $(1)"; exit 1; }
endef

# $(call flat_timing,MODE,CORNER,SLICE RUN,TOP RUN,LOG,SDC)
define flat_timing
	mkdir -p $(dir $(5))
	FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SLICE_DIR=$(3) FLAT_TOP_DIR=$(4) \
	  $(if $(6),FLAT_SDC=$(6)) timeout $(CHECK_TIMEOUT) $(PNR_EXE) -no_splash -exit -threads 1 \
	  $(TOOLS_DIR)/../scripts/flat_timing.tcl > $(5) 2>&1 \
	  && grep -h "^flat" $(5) \
	  || { grep -h "^flat\|FAIL\|ERROR\|Error" $(5) | head -20; exit 1; }
endef

endif
