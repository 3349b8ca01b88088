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

endif
