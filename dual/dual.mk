# =============================================================================
# dual.mk  --  release 2.0, the two-carrier derivative (NUM_CMUL = 2)
# =============================================================================

# The derivative's sources are the release 1.1 sources (rtl/ and tb/ with the
# 1.1 patch) with the derivative's patch on top, in a copy of their own. Its
# levels are built by this very Makefile in a build folder of their own
# (build/dual), so that the 1.x databases and the derivative's share every
# script and setting and differ only in the sources.

ifndef DUAL_INNER

DUAL_PATCH  := dual/release-2.0.patch
DUAL_BUILD  := $(BUILD)/dual
DUAL_SOURCE := $(DUAL_BUILD)/src
DUAL_RUNS   := $(SIGNOFF_RUNS)
DUAL_LEVELS := irc_slice-dual irc_top-dual

# A make in the derivative's build: $(DUAL_MAKE) TARGETS
DUAL_MAKE = $(MAKE) --no-print-directory BUILD=$(DUAL_BUILD) RTL_DIR=$(DUAL_SOURCE)/rtl DUAL_INNER=1 \
              DESIGN_TOP=designs/irc_top-dual.json SLICE_RUN=$(DUAL_RUNS)/irc_slice-dual \
              TOP_RUN=$(DUAL_RUNS)/irc_top-dual HANDOFF_DIR=$(BUILD)/handoff/dual HANDOFF_RUNS=$(DUAL_RUNS) \
              HANDOFF_RUN_SUFFIX=-dual SLICE_SCAN_ORDER=pins

.PHONY: dual-source dual-check-patch dual-quick dual-build dual-signoff-runs dual-own dual-release \
        signoff-run-slice-dual signoff-run-top-dual

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

$(DUAL_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_PATCH) $(DUAL_PATCH) rtl/*/* tb/*; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DUAL_SOURCE)/applied: $(DUAL_SOURCE)/inputs.sha256
	rm -rf $(DUAL_SOURCE)/rtl $(DUAL_SOURCE)/tb
	mkdir -p $(DUAL_SOURCE)
	cp -r rtl tb $(DUAL_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(DUAL_SOURCE) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(DUAL_SOURCE) < $(DUAL_PATCH)
	git diff --no-index --stat rtl $(DUAL_SOURCE)/rtl > $@.new || true
	git diff --no-index --stat tb $(DUAL_SOURCE)/tb >> $@.new || true
	mv $@.new $@

dual-source: $(DUAL_SOURCE)/applied

# Both patches must apply in order, exactly, with no fuzz or offset.
dual-check-patch:
	rm -rf $(DUAL_BUILD)/patch_check
	mkdir -p $(DUAL_BUILD)/patch_check
	cp -r rtl tb $(DUAL_BUILD)/patch_check/
	{ patch -p1 -F 0 -d $(DUAL_BUILD)/patch_check < $(ECO_PATCH) && \
	  patch -p1 -F 0 -d $(DUAL_BUILD)/patch_check < $(DUAL_PATCH); } | tee $(DUAL_BUILD)/patch_check/patch.log
	@if grep -E "offset|fuzz|FAILED|malformed" $(DUAL_BUILD)/patch_check/patch.log; then \
	  echo "the patches do not apply to the 1.0 files as written"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Any target of this Makefile in the derivative's build: make dual-TARGET
# -----------------------------------------------------------------------------

dual-%: $(DUAL_SOURCE)/applied FORCE
	$(DUAL_MAKE) $*

# -----------------------------------------------------------------------------
# Benches around the sign-off bench
# -----------------------------------------------------------------------------

# The credit and stall checks read the slices' ports, which the sign-off
# bench may not, so they stand in a wrapper of their own around the same
# runs, as the slice 0 port check of release 1.x does.
.PHONY: dual-bench-credits dual-bench-past-bound dual-bench-past-bound-selftest

# The design file names the patched sources under build/dual/src, so the
# wrappers read a copy that names those of this build folder.
DUAL_DESIGN := $(DUAL_BUILD)/irc_top-dual.json

$(DUAL_DESIGN): designs/irc_top-dual.json $(DUAL_SOURCE)/applied
	mkdir -p $(@D)
	sed -e 's|"build/dual/src/|"$(DUAL_SOURCE)/|' $< > $@

DUAL_PORT_MAKE = $(DUAL_MAKE) DESIGN_TOP=$(DUAL_DESIGN)

dual-bench-credits: $(DUAL_DESIGN)
	$(DUAL_PORT_MAKE) PORT_BENCH=tests/dual/irc_tb_credits.sv PORT_TOP=irc_tb_credits \
	  PORT_LOGS=$(DUAL_BUILD)/tests/credits bench-ports

# Review finding D4: the run past_bound, which is not one of the design
# file's runs, in a wrapper around the credit checks. Its steps alone run
# with +past_part=steps, its sweep alone with +past_part=sweep.
PAST_BOUND_BENCH    := tests/dual/irc_tb_credits.sv tests/dual/irc_tb_past_bound.sv
PAST_BOUND_PLUSARGS ?= +test=past_bound +seed=13
PAST_BOUND_LOGS     := $(DUAL_BUILD)/tests/past_bound

# $(call past_bound_run,PLUSARGS,LOG NAME)
past_bound_run = $(DUAL_PORT_MAKE) PORT_BENCH="$(PAST_BOUND_BENCH)" PORT_TOP=irc_tb_past_bound \
                   PORT_LOGS=$(PAST_BOUND_LOGS) PORT_PLUSARGS="$(1)" PORT_RUN=$(2) bench-ports-extra

dual-bench-past-bound: $(DUAL_DESIGN)
	@mkdir -p $(PAST_BOUND_LOGS)
	$(call past_bound_run,$(PAST_BOUND_PLUSARGS),past_bound) || \
	  { grep -h "^FIGURE past_bound" $(PAST_BOUND_LOGS)/past_bound.log; exit 1; }
	@grep -h "^FIGURE past_bound" $(PAST_BOUND_LOGS)/past_bound.log

# The steps pass on RTL. With the hold limit one cycle below their tightest
# hold, or with INGRESS_HOLD expected one higher, they must fail.
PAST_BOUND_STEPS := +test=past_bound +seed=13 +past_part=steps

dual-bench-past-bound-selftest: $(DUAL_DESIGN)
	@mkdir -p $(PAST_BOUND_LOGS)
	$(call past_bound_run,$(PAST_BOUND_STEPS),steps)
	@margin=$$(sed -n 's/^FIGURE past_bound_hold_margin_cycles //p' $(PAST_BOUND_LOGS)/steps.log); \
	test -n "$$margin" || { echo "the steps raised no hold"; exit 1; }; \
	for bad in "hold_limit_cut=$$((margin + 1)):above the" "hold_read_extra=1:INGRESS_HOLD reads"; do \
	  plusarg=$${bad%%:*}; name=selftest_$${plusarg%%=*}; \
	  if $(call past_bound_run,$(PAST_BOUND_STEPS) +$$plusarg,$$name) > $(PAST_BOUND_LOGS)/$$name.out 2>&1; then \
	    echo "irc_tb_past_bound passed with +$$plusarg"; exit 1; \
	  fi; \
	  grep -m 2 "BENCH FAIL at.*$${bad#*:}" $(PAST_BOUND_LOGS)/$$name.log || \
	    { echo "irc_tb_past_bound failed with +$$plusarg, but not on its check"; exit 1; }; \
	  echo "irc_tb_past_bound fails with +$$plusarg, as it should"; \
	done

# -----------------------------------------------------------------------------
# Mutant proofs on the derivative's sources
# -----------------------------------------------------------------------------

# The proofs of slice mutants 95 and 90 and top mutant 99 read rtl/ of the
# folder that they run in, so they run in a tree that holds the derivative's
# RTL. Mutant 99 is proved with the slice's own multiplier count.
DUAL_PROOFS   := $(DUAL_BUILD)/mutants
DUAL_NUM_CMUL := 2

.PHONY: dual-mutant-proofs

# $(call mutant_proofs,SOURCE FOLDER,PROOF FOLDER)
define mutant_proofs
	rm -rf $(2)
	mkdir -p $(2)/tree $(2)/m90 $(2)/m95 $(2)/m99
	cp -r $(1)/rtl $(2)/tree/
	ln -s $(CURDIR)/tests $(2)/tree/tests
	cd $(2)/tree && PYTHON=$(PYTHON) tests/mutants/m95/prove.sh $(2)/m95 \
	  "bcast_hold_q  <= 1'b0;" "bcast_hold_q  <= 1'b1;" > $(2)/m95/prove.log 2>&1 \
	  || { tail -n 20 $(2)/m95/prove.log; exit 1; }
	@grep -q "No output asserted in 4 frames" $(2)/m95/prove.log && \
	 grep -q "Networks are equivalent" $(2)/m95/prove.log || \
	 { echo "mutant 95 was not proved equivalent on the derivative, see $(2)/m95/prove.log"; exit 1; }
	@grep -q "parameter int NUM_CMUL = $(DUAL_NUM_CMUL)$$" $(2)/tree/rtl/slice/irc_slice.sv || \
	 { echo "the derivative's slice does not set NUM_CMUL = $(DUAL_NUM_CMUL)"; exit 1; }
	cd $(2)/tree && PYTHON=$(PYTHON) tests/mutants/m99/prove.sh $(2)/m99 \
	  "        if (start) begin" "        if (1'b1) begin" $(DUAL_NUM_CMUL) \
	  > $(2)/m99/prove.log 2>&1 || { tail -n 20 $(2)/m99/prove.log; exit 1; }
	@grep -q "successful proof by k-induction" $(2)/m99/prove.log && \
	 grep -q "mutant 99 proved equivalent with NUM_CMUL = $(DUAL_NUM_CMUL)$$" $(2)/m99/prove.log || \
	 { echo "mutant 99 was not proved equivalent on the derivative, see $(2)/m99/prove.log"; exit 1; }
	@tail -n 1 $(2)/m99/prove.log
	cd $(2)/tree && timeout $(M90_TIMEOUT) tests/mutants/m90/prove.sh $(2)/m90 \
	  "if (pair_valid && pair_index == 3'd0) begin" "if (pair_valid && 1'b1) begin" \
	  > $(2)/m90/prove.log 2>&1 || \
	  { tail -n 20 $(2)/m90/prove.log; echo "mutant 90: no proof within $(M90_TIMEOUT)"; exit 1; }
	@tail -n 1 $(2)/m90/prove.log
endef

dual-mutant-proofs: $(DUAL_SOURCE)/applied
	$(call mutant_proofs,$(DUAL_SOURCE),$(DUAL_PROOFS))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Layout of both levels to GDS, the slice's views and the top's bump sources
DUAL_BUILD_STEPS := synth-slice irc_slice-def irc_slice-final irc_slice-views synth-top irc_top-def irc_top-final \
                    irc_top-bumps bump-sources

dual-build: $(DUAL_SOURCE)/applied
	$(DUAL_MAKE) $(DUAL_BUILD_STEPS)

# The lock, design and bench checks of both configurations, on the patched
# sources alone
dual-quick: $(DUAL_SOURCE)/applied
	status=0; \
	$(SIGNOFF) run signoff/irc_slice-dual.toml --only lock,design,bench --out $(BUILD)/signoff/quick_slice_dual || status=1; \
	$(SIGNOFF) run signoff/irc_top-dual.toml --only lock,design,bench --out $(BUILD)/signoff/quick_top_dual || status=1; \
	exit $$status

signoff-run-slice-dual:
	$(SIGNOFF) run signoff/irc_slice-dual.toml $(SIGNOFF_FLAGS)

signoff-run-top-dual:
	$(SIGNOFF) run signoff/irc_top-dual.toml $(SIGNOFF_FLAGS)

# The slice's run first, as for release 1.x, one run at a time
dual-signoff-runs:
	status=0; \
	for run in signoff-run-slice-dual signoff-run-top-dual; do \
	  $(MAKE) --no-print-directory $$run || status=1; \
	done; \
	exit $$status

# The project's own checks of the derivative's layouts, each run after a
# failure
DUAL_OWN_STEPS := check-targets xcheck scan-slice scan-top flat-timing signoff-scripts check-withdrawn-layout \
                  check-floorplan bench-past-bound

dual-own: $(DUAL_SOURCE)/applied
	$(call run_steps,$(addprefix dual-,$(DUAL_OWN_STEPS)))

dual-release:
	$(SIGNOFF) run signoff/irc_slice-dual.toml --release --out $(RELEASE_RUNS)/irc_slice-dual
	$(SIGNOFF) run signoff/irc_top-dual.toml --release --out $(RELEASE_RUNS)/irc_top-dual

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# The views of both derivative levels, then the top's pins against release
# 1.1's by side, from the final layouts of make signoff; neither starts a
# layout stage.
.PHONY: dual-handoff-all dual-pin-moves

DUAL_PIN_LAYOUTS := $(BUILD)/irc_top-eco/final/irc_top.def $(DUAL_BUILD)/irc_top/final/irc_top.def

dual-handoff-all: $(DUAL_SOURCE)/applied
	$(DUAL_MAKE) handoff
	$(MAKE) --no-print-directory dual-pin-moves

dual-pin-moves:
	@for def in $(DUAL_PIN_LAYOUTS); do \
	  test -s $$def || { echo "dual-pin-moves: $$def is missing; it is made by make signoff"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/handoff/dual
	$(PYTHON) scripts/pin_moves.py $(DUAL_PIN_LAYOUTS) --out $(BUILD)/handoff/dual/pin_moves.txt

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

doc-images: doc/images/irc_top-dual.png doc/images/irc_slice-dual-multipliers.png

doc/images/irc_top-dual.png: $(DUAL_SOURCE)/applied
	$(DUAL_MAKE) $(DUAL_BUILD)/irc_top/irc_top_final.png
	convert $(DUAL_BUILD)/irc_top/irc_top_final.png -resize 800x -colors 256 $@

doc/images/irc_slice-dual-multipliers.png: $(DUAL_SOURCE)/applied
	$(DUAL_MAKE) $(DUAL_BUILD)/irc_slice/irc_slice_multipliers.png
	convert $(DUAL_BUILD)/irc_slice/irc_slice_multipliers.png -resize 800x -colors 256 $@

endif
