# =============================================================================
# release-2.1.mk  --  release 2.1, the hold rule past the skew bound
# =============================================================================

# The 2.1 sources are the 2.0 sources (rtl/ and tb/ with the 1.1 and 2.0
# patches) with the 2.1 patch on top, in a copy of their own, so that the
# 1.x and 2.0 databases are rebuilt from unchanged files.

ifndef DUAL_INNER

DUAL_ECO_PATCH  := eco/release-2.1.patch
DUAL_ECO_BUILD  := $(BUILD)/dual-eco
DUAL_ECO_SOURCE := $(DUAL_ECO_BUILD)/src

# A make in the 2.1 build folder, for its synthesis and benches
DUAL_ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(DUAL_ECO_BUILD) RTL_DIR=$(DUAL_ECO_SOURCE)/rtl DUAL_INNER=1 \
                  DESIGN_TOP=designs/irc_top-dual-eco.json SLICE_SCAN_ORDER=pins

.PHONY: dual-eco-source dual-eco-check-patch dual-eco-bench dual-eco-bench-ports dual-eco-bench-credits

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

$(DUAL_ECO_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCH) $(DUAL_PATCH) $(DUAL_ECO_PATCH) rtl/*/* tb/*; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DUAL_ECO_SOURCE)/applied: $(DUAL_ECO_SOURCE)/inputs.sha256
	rm -rf $(DUAL_ECO_SOURCE)/rtl $(DUAL_ECO_SOURCE)/tb
	mkdir -p $(DUAL_ECO_SOURCE)
	cp -r rtl tb $(DUAL_ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(DUAL_ECO_SOURCE) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(DUAL_ECO_SOURCE) < $(DUAL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(DUAL_ECO_SOURCE) < $(DUAL_ECO_PATCH)
	git diff --no-index --stat $(DUAL_SOURCE)/rtl $(DUAL_ECO_SOURCE)/rtl > $@.new || true
	git diff --no-index --stat $(DUAL_SOURCE)/tb $(DUAL_ECO_SOURCE)/tb >> $@.new || true
	mv $@.new $@

$(DUAL_ECO_SOURCE)/applied: $(DUAL_SOURCE)/applied

dual-eco-source: $(DUAL_ECO_SOURCE)/applied

# All three patches must apply in order, exactly, with no fuzz or offset.
dual-eco-check-patch:
	rm -rf $(DUAL_ECO_BUILD)/patch_check
	mkdir -p $(DUAL_ECO_BUILD)/patch_check
	cp -r rtl tb $(DUAL_ECO_BUILD)/patch_check/
	{ patch -p1 -F 0 -d $(DUAL_ECO_BUILD)/patch_check < $(ECO_PATCH) && \
	  patch -p1 -F 0 -d $(DUAL_ECO_BUILD)/patch_check < $(DUAL_PATCH) && \
	  patch -p1 -F 0 -d $(DUAL_ECO_BUILD)/patch_check < $(DUAL_ECO_PATCH); } | tee $(DUAL_ECO_BUILD)/patch_check/patch.log
	@if grep -E "offset|fuzz|FAILED|malformed" $(DUAL_ECO_BUILD)/patch_check/patch.log; then \
	  echo "the patches do not apply to the 1.0 files as written"; exit 1; \
	fi

# The lock, design and bench checks of both 2.1 configurations, on the
# patched sources alone
.PHONY: dual-eco-quick

dual-eco-quick: $(DUAL_ECO_SOURCE)/applied
	status=0; \
	$(SIGNOFF) run signoff/irc_slice-dual-eco.toml --only lock,design,bench --out $(BUILD)/signoff/quick_slice_dual_eco || status=1; \
	$(SIGNOFF) run signoff/irc_top-dual-eco.toml --only lock,design,bench --out $(BUILD)/signoff/quick_top_dual_eco || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off of both 2.1 levels
# -----------------------------------------------------------------------------

.PHONY: signoff-run-slice-dual-eco signoff-run-top-dual-eco signoff-release-dual-eco dual-eco-own-all

signoff-run-slice-dual-eco:
	$(SIGNOFF) run signoff/irc_slice-dual-eco.toml $(SIGNOFF_FLAGS)

signoff-run-top-dual-eco:
	$(SIGNOFF) run signoff/irc_top-dual-eco.toml $(SIGNOFF_FLAGS)

# The release bars of both 2.1 levels side by side, once make signoff has
# passed; the top's run reads the slice's recorded run.
signoff-release-dual-eco:
	@mkdir -p $(RELEASE_RUNS)
	status=0; \
	$(SIGNOFF) run signoff/irc_slice-dual-eco.toml --release --out $(RELEASE_RUNS)/irc_slice-dual-eco \
	  > $(RELEASE_RUNS)/irc_slice-dual-eco.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/irc_top-dual-eco.toml --release --out $(RELEASE_RUNS)/irc_top-dual-eco \
	  > $(RELEASE_RUNS)/irc_top-dual-eco.log 2>&1 || status=1; \
	wait $$slice || status=1; \
	tail -n 1 $(RELEASE_RUNS)/irc_slice-dual-eco.log $(RELEASE_RUNS)/irc_top-dual-eco.log; \
	exit $$status

# The project's own checks of release 2.1, each run after a failure
DUAL_ECO_OWN_STEPS := dual-eco-own dual-eco-bench-credits dual-eco-bench-hold-rule dual-eco-bench-hold-rule-selftest \
                      dual-eco-mutant-100

dual-eco-own-all:
	$(call run_steps,$(DUAL_ECO_OWN_STEPS))

# -----------------------------------------------------------------------------
# Hand-off views of both 2.1 levels
# -----------------------------------------------------------------------------

# The 1.x rules in the 2.1 build folder, on the ECO databases and the 2.1
# sign-off runs. Neither starts a layout stage.
DUAL_ECO_HANDOFF_RUNS ?= $(SIGNOFF_RUNS)
DUAL_ECO_HANDOFF = HANDOFF_DIR=$(BUILD)/handoff/dual-eco HANDOFF_RUNS=$(DUAL_ECO_HANDOFF_RUNS) HANDOFF_RUN_SUFFIX=-dual-eco \
                   $(foreach level,irc_slice irc_top,handoff_variant_$(level)=eco21 \
                     handoff_results_$(level)=$(DUAL_ECO_BUILD)/$(level)/results/asap7/$(level)/eco21)

.PHONY: dual-eco-handoff-all

dual-eco-handoff-all: $(DUAL_ECO_SOURCE)/applied
	$(DUAL_ECO_MAKE) $(DUAL_ECO_HANDOFF) handoff

# Slice mutant 100 of the sign-off draw, ld_waiting high in every WAIT
# cycle, marks the slice with every load, so stalls from skew are held as in
# release 2.0. The sign-off bench reads only the top's ports and misses it;
# the hold-rule steps of slices 0 and 7 must fail on it.
MUTANT_100      := $(DUAL_ECO_BUILD)/mutant100
MUTANT_100_FROM := state == WAIT \&\& !ld_ready;
MUTANT_100_TO   := state == WAIT \&\& 1'b1;

.PHONY: dual-eco-mutant-100

dual-eco-mutant-100: $(DUAL_ECO_DESIGN)
	rm -rf $(MUTANT_100)
	mkdir -p $(MUTANT_100)
	cp -r $(DUAL_ECO_SOURCE)/rtl $(DUAL_ECO_SOURCE)/tb $(MUTANT_100)/
	sed -i "s/$(MUTANT_100_FROM)/$(MUTANT_100_TO)/" $(MUTANT_100)/rtl/slice/irc_joint_load.sv
	@test "$$(diff $(DUAL_ECO_SOURCE)/rtl/slice/irc_joint_load.sv $(MUTANT_100)/rtl/slice/irc_joint_load.sv | grep -c '^>')" = 1 || \
	  { echo "mutant 100 does not change exactly one line of irc_joint_load.sv"; exit 1; }
	sed -e 's|$(DUAL_ECO_SOURCE)/|$(MUTANT_100)/|' $(DUAL_ECO_DESIGN) > $(MUTANT_100)/design.json
	@if $(DUAL_ECO_MAKE) DESIGN_TOP=$(MUTANT_100)/design.json RTL_DIR=$(MUTANT_100)/rtl PORT_BENCH="$(HOLD_RULE_BENCH)" \
	    PORT_TOP=irc_tb_hold_rule PORT_LOGS=$(MUTANT_100) PORT_PLUSARGS="$(HOLD_RULE_STEPS)" PORT_RUN=steps \
	    bench-ports-extra > $(MUTANT_100)/run.out 2>&1; then \
	  echo "the hold-rule steps passed with mutant 100"; exit 1; \
	fi
	@grep -m 2 "BENCH FAIL at.*where no hold is allowed" $(MUTANT_100)/steps.log || \
	  { echo "the hold-rule steps failed with mutant 100, but not on a hold"; exit 1; }
	@echo "the hold-rule steps catch mutant 100"

# The proofs of slice mutants 95 and 90 and top mutant 99 on the 2.1 RTL
.PHONY: dual-eco-mutant-proofs

dual-eco-mutant-proofs: $(DUAL_ECO_SOURCE)/applied
	$(call mutant_proofs,$(DUAL_ECO_SOURCE),$(DUAL_ECO_BUILD)/mutants)

# -----------------------------------------------------------------------------
# Any target of this Makefile in the 2.1 build folder: make dual-eco-TARGET
# -----------------------------------------------------------------------------

dual-eco-%: $(DUAL_ECO_SOURCE)/applied FORCE
	$(DUAL_ECO_MAKE) $*

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

# The wrappers read a copy of the design file that names the sources of
# this build folder.
DUAL_ECO_DESIGN    := $(DUAL_ECO_BUILD)/irc_top-dual-eco.json
DUAL_ECO_PORT_MAKE  = $(DUAL_ECO_MAKE) DESIGN_TOP=$(DUAL_ECO_DESIGN)

$(DUAL_ECO_DESIGN): designs/irc_top-dual-eco.json $(DUAL_ECO_SOURCE)/applied
	mkdir -p $(@D)
	sed -e 's|"build/dual-eco/src/|"$(DUAL_ECO_SOURCE)/|' $< > $@

# The twelve sign-off runs of release 2.0, on the 2.1 sources
dual-eco-bench: $(DUAL_ECO_DESIGN)
	$(DUAL_ECO_PORT_MAKE) bench

# The credit checks of release 2.0 around the same runs
dual-eco-bench-credits: $(DUAL_ECO_DESIGN)
	$(DUAL_ECO_PORT_MAKE) PORT_BENCH=tests/dual/irc_tb_credits.sv PORT_TOP=irc_tb_credits \
	  PORT_LOGS=$(DUAL_ECO_BUILD)/tests/credits bench-ports

# The runs of the hold rule past the skew bound, in a wrapper around the
# credit checks. Each run logs in a folder of its own, and make
# dual-eco-bench-hold-rule goes on through all six after a failure.
.PHONY: dual-eco-bench-hold-rule dual-eco-bench-hold-rule-selftest dual-eco-bench-hold-rule-ci

HOLD_RULE_BENCH := tests/dual/irc_tb_credits.sv tests/dual-eco/irc_tb_hold_rule.sv
HOLD_RULE_LOGS  := $(DUAL_ECO_BUILD)/tests
HOLD_RULE_RUNS  := past_bound_21:13 silent_window:14 two_past:15 remap_mid:16 stop_age:17 stop_bound:18

hold_rule_seed = $(lastword $(subst :, ,$(filter $(1):%,$(HOLD_RULE_RUNS))))

# $(call hold_rule_run,PLUSARGS,FOLDER,LOG NAME)
hold_rule_run = $(DUAL_ECO_PORT_MAKE) PORT_BENCH="$(HOLD_RULE_BENCH)" PORT_TOP=irc_tb_hold_rule \
                  PORT_LOGS=$(HOLD_RULE_LOGS)/$(2) PORT_PLUSARGS="$(1)" PORT_RUN=$(3) bench-ports-extra

dual-eco-bench-run-%: $(DUAL_ECO_DESIGN)
	@test -n "$(call hold_rule_seed,$*)" || { echo "no hold rule run $*"; exit 1; }
	@mkdir -p $(HOLD_RULE_LOGS)/$*
	$(call hold_rule_run,+test=$* +seed=$(call hold_rule_seed,$*),$*,$*) || \
	  { grep -h "^FIGURE $*" $(HOLD_RULE_LOGS)/$*/$*.log; exit 1; }
	@grep -h "^FIGURE $*" $(HOLD_RULE_LOGS)/$*/$*.log

dual-eco-bench-hold-rule: $(DUAL_ECO_DESIGN)
	@status=0; \
	for run in $(foreach run,$(HOLD_RULE_RUNS),$(firstword $(subst :, ,$(run)))); do \
	  $(MAKE) --no-print-directory dual-eco-bench-run-$$run || status=1; \
	done; \
	exit $$status

# Each selftest forces a bad input on a short run and expects the failure
# of its own check. The bad inputs are the congestion mark forced high (the
# hold of release 2.0) or low, a stall limit cut one cycle below the
# tightest stall, and INGRESS_HOLD expected one higher. The steps of slices
# 0 and 7 and part (c) of stop_age pass on RTL and give the margins to cut.
HOLD_RULE_STEPS := +test=past_bound_21 +seed=13 +past_part=steps +past_slices=81
HOLD_RULE_SWEEP := +test=past_bound_21 +seed=13 +past_part=sweep +past_slices=01
HOLD_RULE_AGE   := +test=stop_age +seed=17 +stop_part=c
HOLD_RULE_QUIET := +test=silent_window +seed=14
HOLD_RULE_STOP  := +test=stop_bound +seed=18 +stop_part=short
HOLD_RULE_TESTS := $(HOLD_RULE_LOGS)/selftest

# $(call hold_rule_fails,PLUSARGS,LOG NAME,MESSAGE)
define hold_rule_fails
	if $(call hold_rule_run,$(1),selftest,$(2)) > $(HOLD_RULE_TESTS)/$(2).out 2>&1; then \
	  echo "irc_tb_hold_rule passed with $(1)"; exit 1; \
	fi; \
	grep -m 2 "BENCH FAIL at.*$(3)" $(HOLD_RULE_TESTS)/$(2).log || \
	  { echo "irc_tb_hold_rule failed with $(1), but not on its check"; exit 1; }; \
	echo "irc_tb_hold_rule fails with $(1), as it should"
endef

# $(call hold_rule_margin,LOG NAME,FIGURE)
hold_rule_margin = $$(sed -n 's/^FIGURE $(2) //p' $(HOLD_RULE_TESTS)/$(1).log)

dual-eco-bench-hold-rule-selftest: $(DUAL_ECO_DESIGN)
	@mkdir -p $(HOLD_RULE_TESTS)
	$(call hold_rule_run,$(HOLD_RULE_STEPS),selftest,steps)
	$(call hold_rule_run,$(HOLD_RULE_AGE),selftest,stop_age_c)
	$(call hold_rule_run,$(HOLD_RULE_STOP),selftest,stop_bound_short)
	@steps=$(call hold_rule_margin,steps,past_bound_21_stall_margin_cycles); \
	age=$(call hold_rule_margin,stop_age_c,stop_age_c_stall_margin_cycles); \
	test -n "$$steps" || { echo "the steps raised no stall to cut"; exit 1; }; \
	drain=$(call hold_rule_margin,stop_bound_short,stop_bound_c_20000_stall_margin_cycles); \
	test -n "$$age" || { echo "part (c) of stop_age had no stall without hold to cut"; exit 1; }; \
	test -n "$$drain" || { echo "the short stop_bound had no stall without hold in its drain"; exit 1; }; \
	$(call hold_rule_fails,$(HOLD_RULE_STEPS) +mark_force=high,selftest_mark_high,where no hold is allowed); \
	$(call hold_rule_fails,$(HOLD_RULE_SWEEP) +mark_force=high,selftest_mark_high_sweep,cycles paired); \
	$(call hold_rule_fails,$(HOLD_RULE_QUIET) +mark_force=high,selftest_mark_high_silent,SILENT_STALL); \
	$(call hold_rule_fails,$(HOLD_RULE_STOP) +mark_force=low,selftest_mark_low,not held through the egress stop); \
	$(call hold_rule_fails,$(HOLD_RULE_STEPS) +limit_cut=$$((steps + 1)),selftest_limit_cut_steps,allowed$$); \
	$(call hold_rule_fails,$(HOLD_RULE_AGE) +limit_cut=$$((age + 1)),selftest_limit_cut_age,of an age drop); \
	$(call hold_rule_fails,$(HOLD_RULE_STOP) +limit_cut=$$((drain + 1)),selftest_limit_cut_drain,allowed in the drain); \
	$(call hold_rule_fails,$(HOLD_RULE_STEPS) +hold_read_extra=1,selftest_hold_read_extra,INGRESS_HOLD reads)

# The CI-sized check: the steps of two slices and the selftests around them
dual-eco-bench-hold-rule-ci: dual-eco-bench-hold-rule-selftest

endif
