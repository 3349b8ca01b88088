# =============================================================================
# release-2.2.mk  --  release 2.2, the aligner's age rule
# =============================================================================

# The 2.2 sources are the 2.1 sources (rtl/ and tb/ with the 1.1, 2.0 and
# 2.1 patches) with the 2.2 patch on top, in a copy of their own, so that
# the 1.x, 2.0 and 2.1 databases are rebuilt from unchanged files.

ifndef DUAL_INNER

DUAL_AGE_PATCH  := eco/release-2.2.patch
DUAL_AGE_BUILD  := $(BUILD)/dual-age
DUAL_AGE_SOURCE := $(DUAL_AGE_BUILD)/src
DUAL_AGE_CHECKS := $(DUAL_AGE_BUILD)/signoff
DUAL_AGE_DESIGN := $(DUAL_AGE_BUILD)/irc_top-dual-age.json

# A make in the 2.2 build folder, for its synthesis and benches
DUAL_AGE_MAKE = $(MAKE) --no-print-directory BUILD=$(DUAL_AGE_BUILD) RTL_DIR=$(DUAL_AGE_SOURCE)/rtl DUAL_INNER=1 \
                  DESIGN_TOP=designs/irc_top-dual-age.json SLICE_SCAN_ORDER=pins

.PHONY: dual-age-source dual-age-check-patch dual-age-quick dual-age-bench dual-age-bench-credits

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

$(DUAL_AGE_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCH) $(DUAL_PATCH) $(DUAL_ECO_PATCH) $(DUAL_AGE_PATCH) rtl/*/* tb/*; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DUAL_AGE_SOURCE)/applied: $(DUAL_AGE_SOURCE)/inputs.sha256
	rm -rf $(DUAL_AGE_SOURCE)/rtl $(DUAL_AGE_SOURCE)/tb
	mkdir -p $(DUAL_AGE_SOURCE)
	cp -r rtl tb $(DUAL_AGE_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(DUAL_AGE_SOURCE) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(DUAL_AGE_SOURCE) < $(DUAL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(DUAL_AGE_SOURCE) < $(DUAL_ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(DUAL_AGE_SOURCE) < $(DUAL_AGE_PATCH)
	git diff --no-index --stat $(DUAL_ECO_SOURCE)/rtl $(DUAL_AGE_SOURCE)/rtl > $@.new || true
	git diff --no-index --stat $(DUAL_ECO_SOURCE)/tb $(DUAL_AGE_SOURCE)/tb >> $@.new || true
	mv $@.new $@

$(DUAL_AGE_SOURCE)/applied: $(DUAL_ECO_SOURCE)/applied

dual-age-source: $(DUAL_AGE_SOURCE)/applied

# All four patches must apply in order, exactly, with no fuzz or offset.
dual-age-check-patch:
	rm -rf $(DUAL_AGE_BUILD)/patch_check
	mkdir -p $(DUAL_AGE_BUILD)/patch_check
	cp -r rtl tb $(DUAL_AGE_BUILD)/patch_check/
	{ patch -p1 -F 0 -d $(DUAL_AGE_BUILD)/patch_check < $(ECO_PATCH) && \
	  patch -p1 -F 0 -d $(DUAL_AGE_BUILD)/patch_check < $(DUAL_PATCH) && \
	  patch -p1 -F 0 -d $(DUAL_AGE_BUILD)/patch_check < $(DUAL_ECO_PATCH) && \
	  patch -p1 -F 0 -d $(DUAL_AGE_BUILD)/patch_check < $(DUAL_AGE_PATCH); } | tee $(DUAL_AGE_BUILD)/patch_check/patch.log
	@if grep -E "offset|fuzz|FAILED|malformed" $(DUAL_AGE_BUILD)/patch_check/patch.log; then \
	  echo "the patches do not apply to the 1.0 files as written"; exit 1; \
	fi

# The lock, design and bench checks of both 2.2 configurations, on the
# patched sources alone
dual-age-quick: $(DUAL_AGE_SOURCE)/applied
	status=0; \
	$(SIGNOFF) run signoff/irc_slice-dual-age.toml --only lock,design,bench --out $(DUAL_AGE_CHECKS)/quick_slice || status=1; \
	$(SIGNOFF) run signoff/irc_top-dual-age.toml --only lock,design,bench --out $(DUAL_AGE_CHECKS)/quick_top || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off of both 2.2 levels
# -----------------------------------------------------------------------------

.PHONY: signoff-run-slice-dual-age signoff-run-top-dual-age signoff-release-dual-age dual-age-own-all

signoff-run-slice-dual-age:
	$(SIGNOFF) run signoff/irc_slice-dual-age.toml $(SIGNOFF_FLAGS)

signoff-run-top-dual-age:
	$(SIGNOFF) run signoff/irc_top-dual-age.toml $(SIGNOFF_FLAGS)

# The release bars of both 2.2 levels side by side, once make signoff has
# passed; the top's run reads the slice's recorded run.
signoff-release-dual-age:
	@mkdir -p $(RELEASE_RUNS)
	status=0; \
	$(SIGNOFF) run signoff/irc_slice-dual-age.toml --release --out $(RELEASE_RUNS)/irc_slice-dual-age \
	  > $(RELEASE_RUNS)/irc_slice-dual-age.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/irc_top-dual-age.toml --release --out $(RELEASE_RUNS)/irc_top-dual-age \
	  > $(RELEASE_RUNS)/irc_top-dual-age.log 2>&1 || status=1; \
	wait $$slice || status=1; \
	tail -n 1 $(RELEASE_RUNS)/irc_slice-dual-age.log $(RELEASE_RUNS)/irc_top-dual-age.log; \
	exit $$status

# The project's own checks of release 2.2, each run after a failure
DUAL_AGE_OWN_STEPS := dual-age-own dual-age-bench dual-age-bench-credits dual-age-bench-hold-rule dual-age-mutant-100 \
                      dual-age-cosim-slice dual-age-cosim-selftest

dual-age-own-all:
	$(call run_steps,$(DUAL_AGE_OWN_STEPS))

# -----------------------------------------------------------------------------
# The slice's RTL against its final netlist
# -----------------------------------------------------------------------------

# The sign-off command's comparison of the final netlist with the RTL
# reports the stream valid flags of the aligner (a two-by-sixteen array of
# single bits) and every register that reads them as different, while its
# comparison with the synthesis netlist passes them (signoff/pending). This
# co-simulation stands in: it compares those 40 registers of the RTL and of
# the final netlist in every cycle of one run
# (tests/dual-age/irc_slice_cosim_tb.sv); its selftest inverts the next
# state of one valid flag in a copy of the netlist, which must fail.
.PHONY: dual-age-cosim-slice dual-age-cosim-selftest

DUAL_AGE_COSIM     := $(DUAL_AGE_BUILD)/cosim
DUAL_AGE_COSIM_RTL := $(addprefix $(DUAL_AGE_SOURCE)/rtl/,common/irc_pkg.sv slice/irc_ldl_sched_pkg.sv common/irc_clock_gate.sv \
                        common/irc_sram_128x64.sv slice/irc_aligner.sv slice/irc_cmul.sv slice/irc_formatter.sv \
                        slice/irc_joint_load.sv slice/irc_ldl_engine.sv slice/irc_matrix_store.sv slice/irc_pair_reader.sv \
                        slice/irc_pivot_recip.sv slice/irc_site_buffer.sv slice/irc_slice.sv slice/irc_xcov_array.sv)
DUAL_AGE_COSIM_ARGS ?= +cycles=40000 +seed=1

# $(call dual_age_cosim,NETLIST,JOB DIR[,REGISTER TO BREAK])
define dual_age_cosim
	rm -rf $(2)
	mkdir -p $(2)
	sed 's/^module irc_slice\b/module irc_slice_gates/' $(1) > $(2)/irc_slice_gates.v
	$(PYTHON) scripts/cosim_registers.py $(2)/irc_slice_gates.v --out $(2)/cosim_registers.svh \
	  $(if $(3),--break '$(3)' --broken $(2)/irc_slice_broken.v)
	$(if $(3),mv $(2)/irc_slice_broken.v $(2)/irc_slice_gates.v)
	$(call bench_run,irc_slice_cosim_tb,$(CELL_MODELS) models/fakeram7_128x64.sv $(DUAL_AGE_COSIM_RTL) \
	  $(2)/irc_slice_gates.v tests/dual-age/irc_slice_cosim_tb.sv,$(2) $(DUAL_AGE_SOURCE)/rtl/common \
	  $(DUAL_AGE_SOURCE)/rtl/slice,$(DUAL_AGE_COSIM_ARGS),1.0,$(2)/run.log)
	grep -h "^cosim:" $(2)/run.log
endef

dual-age-cosim-slice: $(CELL_MODELS) $(DUAL_AGE_SOURCE)/applied
	$(call dual_age_cosim,$(call dual_age_final,irc_slice)/irc_slice.v,$(DUAL_AGE_COSIM)/final)

dual-age-cosim-selftest: $(CELL_MODELS) $(DUAL_AGE_SOURCE)/applied
	@if $(MAKE) --no-print-directory dual-age-cosim-broken > $(DUAL_AGE_COSIM)/selftest.log 2>&1; then \
	  echo "the co-simulation passed a netlist with one valid flag's next state inverted"; exit 1; \
	fi
	@grep -h "BENCH FAIL" $(DUAL_AGE_COSIM)/broken/run.log | head -n 3
	@echo "the co-simulation fails on a netlist with one valid flag's next state inverted, as it should"

.PHONY: dual-age-cosim-broken
dual-age-cosim-broken:
	$(call dual_age_cosim,$(call dual_age_final,irc_slice)/irc_slice.v,$(DUAL_AGE_COSIM)/broken,u_aligner.stream_valid[1][5])

# -----------------------------------------------------------------------------
# Hand-off views of both 2.2 levels
# -----------------------------------------------------------------------------

# The 1.x rules in the 2.2 build folder, on the ECO databases and the 2.2
# sign-off runs. Neither starts a layout stage.
DUAL_AGE_HANDOFF_RUNS ?= $(SIGNOFF_RUNS)
DUAL_AGE_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff/dual-age HANDOFF_RUNS=$(DUAL_AGE_HANDOFF_RUNS) HANDOFF_RUN_SUFFIX=-dual-age \
                   $(foreach level,irc_slice irc_top,handoff_variant_$(level)=$(DUAL_AGE_VARIANT_$(level)) \
                     handoff_results_$(level)=$(call dual_age_results,$(level)))

.PHONY: dual-age-handoff-all

dual-age-handoff-all: $(DUAL_AGE_SOURCE)/applied
	$(DUAL_AGE_MAKE) $(DUAL_AGE_HANDOFF) handoff

# -----------------------------------------------------------------------------
# Mutants on the 2.2 RTL
# -----------------------------------------------------------------------------

# Slice mutant 100 (ld_waiting high in every WAIT cycle) must still fail
# the hold-rule steps of slices 0 and 7 on the 2.2 sources.
DUAL_AGE_MUTANT_100 := $(DUAL_AGE_BUILD)/mutant100

.PHONY: dual-age-mutant-100 dual-age-mutant-proofs

dual-age-mutant-100: $(DUAL_AGE_DESIGN)
	rm -rf $(DUAL_AGE_MUTANT_100)
	mkdir -p $(DUAL_AGE_MUTANT_100)
	cp -r $(DUAL_AGE_SOURCE)/rtl $(DUAL_AGE_SOURCE)/tb $(DUAL_AGE_MUTANT_100)/
	sed -i "s/$(MUTANT_100_FROM)/$(MUTANT_100_TO)/" $(DUAL_AGE_MUTANT_100)/rtl/slice/irc_joint_load.sv
	@test "$$(diff $(DUAL_AGE_SOURCE)/rtl/slice/irc_joint_load.sv $(DUAL_AGE_MUTANT_100)/rtl/slice/irc_joint_load.sv | grep -c '^>')" = 1 || \
	  { echo "mutant 100 does not change exactly one line of irc_joint_load.sv"; exit 1; }
	sed -e 's|$(DUAL_AGE_SOURCE)/|$(DUAL_AGE_MUTANT_100)/|' $(DUAL_AGE_DESIGN) > $(DUAL_AGE_MUTANT_100)/design.json
	@if $(DUAL_AGE_MAKE) DESIGN_TOP=$(DUAL_AGE_MUTANT_100)/design.json RTL_DIR=$(DUAL_AGE_MUTANT_100)/rtl \
	    PORT_BENCH="$(HOLD_RULE_BENCH)" PORT_TOP=irc_tb_hold_rule PORT_LOGS=$(DUAL_AGE_MUTANT_100) \
	    PORT_PLUSARGS="$(HOLD_RULE_STEPS)" PORT_RUN=steps bench-ports-extra > $(DUAL_AGE_MUTANT_100)/run.out 2>&1; then \
	  echo "the hold-rule steps passed with mutant 100"; exit 1; \
	fi
	@grep -m 2 "BENCH FAIL at.*where no hold is allowed" $(DUAL_AGE_MUTANT_100)/steps.log || \
	  { echo "the hold-rule steps failed with mutant 100, but not on a hold"; exit 1; }
	@echo "the hold-rule steps catch mutant 100 on the 2.2 sources"

# The proofs of slice mutants 95 and 90 and top mutant 99 on the 2.2 RTL
dual-age-mutant-proofs: $(DUAL_AGE_SOURCE)/applied
	$(call mutant_proofs,$(DUAL_AGE_SOURCE),$(DUAL_AGE_BUILD)/mutants)

# -----------------------------------------------------------------------------
# Any target of this Makefile in the 2.2 build folder: make dual-age-TARGET
# -----------------------------------------------------------------------------

dual-age-%: $(DUAL_AGE_SOURCE)/applied FORCE
	$(DUAL_AGE_MAKE) $*

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

# The wrappers read a copy of the design file (DUAL_AGE_DESIGN) that names
# the sources of this build folder.
DUAL_AGE_PORT_MAKE = $(DUAL_AGE_MAKE) DESIGN_TOP=$(DUAL_AGE_DESIGN)

$(DUAL_AGE_DESIGN): designs/irc_top-dual-age.json $(DUAL_AGE_SOURCE)/applied
	mkdir -p $(@D)
	sed -e 's|"build/dual-age/src/|"$(DUAL_AGE_SOURCE)/|' $< > $@

# The twelve sign-off runs of release 2.0, on the 2.2 sources
dual-age-bench: $(DUAL_AGE_DESIGN)
	$(DUAL_AGE_PORT_MAKE) bench

# The credit checks of release 2.0 around the same runs
dual-age-bench-credits: $(DUAL_AGE_DESIGN)
	$(DUAL_AGE_PORT_MAKE) PORT_BENCH=tests/dual/irc_tb_credits.sv PORT_TOP=irc_tb_credits \
	  PORT_LOGS=$(DUAL_AGE_BUILD)/tests/credits bench-ports

# The six hold-rule runs of release 2.1, with its bench file as released,
# on the 2.2 sources. Each run logs in a folder of its own, and the target
# goes on through all six after a failure.
.PHONY: dual-age-bench-hold-rule

DUAL_AGE_HOLD_LOGS := $(DUAL_AGE_BUILD)/tests

# $(call dual_age_hold_rule_run,PLUSARGS,FOLDER,LOG NAME)
dual_age_hold_rule_run = $(DUAL_AGE_PORT_MAKE) PORT_BENCH="$(HOLD_RULE_BENCH)" PORT_TOP=irc_tb_hold_rule \
                           PORT_LOGS=$(DUAL_AGE_HOLD_LOGS)/$(2) PORT_PLUSARGS="$(1)" PORT_RUN=$(3) bench-ports-extra

dual-age-bench-run-%: $(DUAL_AGE_DESIGN)
	@test -n "$(call hold_rule_seed,$*)" || { echo "no hold rule run $*"; exit 1; }
	@mkdir -p $(DUAL_AGE_HOLD_LOGS)/$*
	$(call dual_age_hold_rule_run,+test=$* +seed=$(call hold_rule_seed,$*),$*,$*) || \
	  { grep -h "^FIGURE $*" $(DUAL_AGE_HOLD_LOGS)/$*/$*.log; exit 1; }
	@grep -h "^FIGURE $*" $(DUAL_AGE_HOLD_LOGS)/$*/$*.log

dual-age-bench-hold-rule: $(DUAL_AGE_DESIGN)
	@status=0; \
	for run in $(foreach run,$(HOLD_RULE_RUNS),$(firstword $(subst :, ,$(run)))); do \
	  $(MAKE) --no-print-directory dual-age-bench-run-$$run || status=1; \
	done; \
	exit $$status

endif
