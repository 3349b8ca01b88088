# =============================================================================
# eco.mk  --  release 1.1 as a functional ECO on the routed top
# =============================================================================

# The 1.1 sources are the 1.0 files with the patch applied, in a copy of
# their own, so that the 1.0 databases are rebuilt from unchanged files.
ECO_NAME    := irc_top-eco
ECO_PATCH   := eco/release-1.1.patch
ECO_BUILD   := $(BUILD)/$(ECO_NAME)
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_RTL      = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_VARIANT := eco11
ECO_RESULTS := $(BUILD)/irc_top/results/asap7/irc_top/$(ECO_VARIANT)
ECO_FINAL   := $(ECO_BUILD)/final

# Leaf buffers take at most this many new clock sinks each, and a new
# register leaves the chosen branch of the tree for one beyond this many um.
ECO_LEAF_LOAD  ?= 6
ECO_LEAF_REACH ?= 25

.PHONY: eco-source eco-synth eco-patch eco-layout eco-final eco-quick eco-bench eco-check-patch

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

$(ECO_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCH) rtl/*/* tb/*; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	git diff --no-index --stat rtl $(ECO_SOURCE)/rtl > $@.new || true
	mv $@.new $@

eco-source: $(ECO_SOURCE)/applied

# The patch must apply to the 1.0 files exactly, with no fuzz or offset.
eco-check-patch:
	rm -rf $(ECO_BUILD)/patch_check
	mkdir -p $(ECO_BUILD)/patch_check
	cp -r rtl tb $(ECO_BUILD)/patch_check/
	patch -p1 --dry-run -F 0 -d $(ECO_BUILD)/patch_check < $(ECO_PATCH) | tee $(ECO_BUILD)/patch_check/patch.log
	@if grep -E "offset|fuzz|FAILED|malformed" $(ECO_BUILD)/patch_check/patch.log; then \
	  echo "the patch does not apply to the 1.0 files as written"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Synthesis with the 1.0 settings
# -----------------------------------------------------------------------------

$(ECO_BUILD)/synth/inputs.sha256: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$@,$(ECO_RTL) constraints/irc_top.func.sdc $(SYNTH_TOOLS),irc_top)

$(ECO_BUILD)/synth/irc_top.v: $(ECO_BUILD)/synth/inputs.sha256
	$(call synthesize,irc_top,$(ECO_RTL),constraints/irc_top.func.sdc,$(@D),,irc_slice,$(THREADS))

eco-synth: $(ECO_BUILD)/synth/irc_top.v

# -----------------------------------------------------------------------------
# Difference to the routed 1.0 netlist
# -----------------------------------------------------------------------------

# The patch may touch the register file and the event counters only; the
# routed netlist must equal the 1.0 RTL's before it.
ECO_ALLOWED := u_regfile u_event_counters

$(ECO_BUILD)/patch/patch.tcl: $(ECO_BUILD)/synth/irc_top.v $(TOP_SYNTH)/irc_top.v \
                              $(call eco_results,irc_top)/6_final.gds scripts/eco_diff.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_diff.py --routed $(call eco_results,irc_top)/6_final.v \
	  --synth $(ECO_BUILD)/synth/irc_top.v --reference $(TOP_SYNTH)/irc_top.v \
	  --liberty $(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz %RVT_SS_nldm_220123.lib,$(KIT_LIBS)) \
	  --block irc_slice=rtl/slice/irc_slice.sv --allowed $(ECO_ALLOWED) \
	  --out $(@D)/patch.json --report $(@D)/difference.txt --frozen $(@D)/frozen.toml --tcl $@.new
	mv $@.new $@

eco-patch: $(ECO_BUILD)/patch/patch.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The patch on the routed 1.0 database, then the flow's final report and GDS
# with the slices merged. The flow's extraction of the 1.0 layout stands for
# the nets that keep their wires while the touched ones are repaired.
$(ECO_RESULTS)/6_final.gds: $(ECO_BUILD)/patch/patch.tcl $(call eco_results,irc_top)/6_final.gds \
                            flow/scripts/eco_patch.tcl
	rm -rf $(@D) $(BUILD)/irc_top/logs/asap7/irc_top/$(ECO_VARIANT) $(BUILD)/irc_top/reports/asap7/irc_top/$(ECO_VARIANT)
	mkdir -p $(@D)
	$(call orfs,irc_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=7_patch \
	  FLOW_VARIANT=$(ECO_VARIANT) STAGE=6_final ECO_START_ODB=$(call eco_results,irc_top)/6_final.odb \
	  ECO_PATCH=$< ECO_RESULTS_DIR=$(@D) ECO_SPEF=$(call eco_results,irc_top)/6_final.spef \
	  ECO_LEAF_LOAD=$(ECO_LEAF_LOAD) ECO_LEAF_REACH=$(ECO_LEAF_REACH)
	test -f $(@D)/7_patch.rpt
	cp $(call eco_results,irc_top)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(call eco_results,irc_top)/6_final.sdc $(@D)/6_final.sdc
	$(call orfs,irc_top) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	mv $@ $@.new && $(PYTHON) $(FLOW_DIR)/scripts/gds_pins.py $@.new && mv $@.new $@

eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_FINAL)/irc_top.def: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL)/irc_top.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL)/irc_top.v: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_BUILD)/irc_top_final.png: $(ECO_RESULTS)/6_final.gds $(FLOW_DIR)/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(call orfs,irc_top) run OPENROAD_EXE="$(VIEWER_EXE) -gui" FLOW_VARIANT=$(ECO_VARIANT) \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/save_image.tcl RUN_LOG_NAME_STEM=6_save_image \
	  STAGE=6_final IMAGE=$@

eco-final: $(ECO_FINAL)/irc_top.def $(ECO_FINAL)/irc_top.gds $(ECO_FINAL)/irc_top.v

# -----------------------------------------------------------------------------
# Checks of the patched sources and the ECO netlist
# -----------------------------------------------------------------------------

# The lock, design and bench checks of the ECO's configuration, on the
# patched sources alone
eco-quick: eco-source
	$(SIGNOFF) run signoff/$(ECO_NAME).toml --only lock,design,bench --out $(BUILD)/signoff/quick_eco

# The scan shift through every chain of the ECO netlist, whose core_clk
# chains run on through the slices' chains as in 1.0
.PHONY: scan-eco eco-clocks

# Clock skew, insertion and slew of the ECO database, with the limits of
# the 1.0 report
eco-clocks: $(ECO_RESULTS)/6_final.gds scripts/report_clocks.tcl
	$(call orfs,irc_top) run RUN_SCRIPT=$(PROJECT)/scripts/report_clocks.tcl FLOW_VARIANT=$(ECO_VARIANT) \
	  RUN_LOG_NAME_STEM=6_final_clocks STAGE=6_final CLOCK_PAIRS="$(clock_pairs_irc_top)"

scan-eco: scan-slice $(CELL_MODELS) $(ECO_FINAL)/irc_top.v
	@mkdir -p $(CHECKS)/scan_eco
	$(PYTHON) scripts/scan_check.py trace $(ECO_FINAL)/irc_top.v --chains 10 --domains $(TOP_CHAIN_CLOCKS) \
	  --blocks irc_slice=$(CHECKS)/scan_slice/trace.json --out $(CHECKS)/scan_eco/trace.json --args $(CHECKS)/scan_eco/shift.args
	$(call scan_run,irc_top_scan_tb,$(CELL_MODELS) models/fakeram7_128x64.sv $(SLICE_FINAL_NETLIST) $(SCAN_SHIFTER) \
	  tests/scan/irc_top_scan_tb.sv $(ECO_FINAL)/irc_top.v,$(CHECKS)/scan_eco/shift.args,$(CHECKS)/scan_eco/run.log)
	$(PYTHON) scripts/scan_check.py judge $(CHECKS)/scan_eco/trace.json $(CHECKS)/scan_eco/run.log

# -----------------------------------------------------------------------------
# Hand-off views of the 1.1 top
# -----------------------------------------------------------------------------

# The 1.1 top's views stand beside 1.0's, in handoff/irc_top-eco, under the
# design's own name, and are written by the 1.0 rules from the ECO database
# and the ECO's sign-off run.
handoff_design_$(ECO_NAME)  := irc_top
handoff_results_$(ECO_NAME) := $(ECO_RESULTS)
handoff_variant_$(ECO_NAME) := $(ECO_VARIANT)
handoff_final_$(ECO_NAME)   := $(ECO_FINAL)/irc_top
handoff_blocks_$(ECO_NAME)  := irc_slice

$(eval $(call handoff_rules,$(ECO_NAME)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_mode_rules,$(ECO_NAME),$(mode),$(corner)))))
$(eval $(call handoff_level,$(ECO_NAME)))

# The patch keeps the top's outline, pins and blockages, so its LEF must be
# 1.0's.
$(HANDOFF_DIR)/$(ECO_NAME)/lef_check.txt: $(HANDOFF_DIR)/irc_top/irc_top.lef $(HANDOFF_DIR)/$(ECO_NAME)/irc_top.lef
	cmp $^
	echo "irc_top.lef of release 1.1 equals that of 1.0" > $@

ifndef DUAL_INNER
handoff: $(HANDOFF_DIR)/$(ECO_NAME)/manifest.csv $(HANDOFF_DIR)/$(ECO_NAME)/lef_check.txt
handoff-check: $(HANDOFF_DIR)/$(ECO_NAME)/timing_check.txt
endif

# The difference must stop the stage on a change outside the allowed
# instances: here the event counters are left out of them.
.PHONY: eco-diff-selftest

eco-diff-selftest: $(ECO_BUILD)/patch/patch.tcl
	@mkdir -p $(ECO_BUILD)/selftest
	@if $(PYTHON) scripts/eco_diff.py --routed $(call eco_results,irc_top)/6_final.v \
	    --synth $(ECO_BUILD)/synth/irc_top.v --reference $(TOP_SYNTH)/irc_top.v \
	    --liberty $(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz %RVT_SS_nldm_220123.lib,$(KIT_LIBS)) \
	    --block irc_slice=rtl/slice/irc_slice.sv --allowed u_regfile \
	    --out $(ECO_BUILD)/selftest/patch.json --report $(ECO_BUILD)/selftest/difference.txt \
	    > $(ECO_BUILD)/selftest/run.log 2>&1; then \
	  echo "eco_diff.py passed registers added outside the allowed instances"; exit 1; \
	else \
	  grep "^FAIL" $(ECO_BUILD)/selftest/difference.txt; \
	  echo "eco_diff.py fails on registers added outside the allowed instances, as it should"; \
	fi

# Clock arrival at the port registers of the 1.1 top, one session a corner
.PHONY: eco-port-clocks

$(ECO_FINAL)/port_clocks_%.txt: $(ECO_RESULTS)/6_final.gds $(FLOW_DIR)/scripts/port_clocks.tcl $(FLOW_DIR)/scripts/clock_arrival.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call orfs,irc_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/port_clocks.tcl RUN_LOG_NAME_STEM=6_port_clocks_$* \
	  STAGE=6_final FLOW_VARIANT=$(ECO_VARIANT) CORNERS=$* PORT_CLOCKS_FILE=$@
	test -s $@

eco-port-clocks: $(foreach corner,$(PORT_CLOCK_CORNERS),$(ECO_FINAL)/port_clocks_$(corner).txt)

# The 1.1 top's picture for the README
doc-images: doc/images/irc_top-eco.png

doc/images/irc_top-eco.png: $(ECO_BUILD)/irc_top_final.png
	convert $< -resize 800x -colors 256 $@
