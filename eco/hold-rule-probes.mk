# =============================================================================
# hold-rule-probes.mk  --  design edits that each fail one hold-rule check
# =============================================================================

ifndef DUAL_INNER

PROBES_BUILD ?= $(BUILD)/probes

HOLD_RULE_PROBES := partner stranded outside drops

.PHONY: hold-rule-probes $(addprefix hold-rule-probe-,$(HOLD_RULE_PROBES))

# -----------------------------------------------------------------------------
# Edits of the 2.1 sources
# -----------------------------------------------------------------------------

# Slice 0's counter in the decode is fed from slice 4's cred_free, so slice
# 0 stalls on the other slice's returns. The bench's own credit count at the
# ports also fails on these stalls, because the slice itself has free slots.
# The partner and outside probes share this edit and differ in the pushed
# slice.
PROBE_CREDIT_FILE  := top/irc_top.sv
PROBE_CREDIT_EDIT  := s/\.north_free   (slice_cred_free\[c\]),/.north_free   (slice_cred_free[c == 0 ? 4 : c]),/
PROBE_CREDIT_LINES := 1

# Age limit raised by 64 cycles, so that a stranded record's credit comes
# back after the record that needs its slot
PROBE_AGE_FILE  := slice/irc_aligner.sv
PROBE_AGE_EDIT  := s/sweep_age\[s\] > 12'(AGE_LIMIT);/sweep_age[s] > 12'(AGE_LIMIT + 64);/
PROBE_AGE_LINES := 1

# Site A age drops counted as order drops. The total of every counter is
# kept, so the conservation check still passes and only the expected drop
# counts can fail.
PROBE_DROP_FILE  := slice/irc_aligner.sv
PROBE_DROP_EDIT  := s/assign evt_age_drop   = drop_age;/assign evt_age_drop   = {drop_age[1], 1'b0};/; \
                    s/assign evt_order_drop = drop_order;/assign evt_order_drop = drop_order | {1'b0, drop_age[0]};/
PROBE_DROP_LINES := 2

# -----------------------------------------------------------------------------
# Runs and expected failures
# -----------------------------------------------------------------------------

# The sweep pushes slice 4, whose partner is slice 0, or slice 1, which
# leaves slice 0 outside the pushed column.
PROBE_PARTNER_RUN   = +test=past_bound_21 +seed=$(call hold_rule_seed,past_bound_21) +past_part=sweep +past_slices=10
PROBE_OUTSIDE_RUN   = +test=past_bound_21 +seed=$(call hold_rule_seed,past_bound_21) +past_part=sweep +past_slices=02
PROBE_STRANDED_RUN  = +test=remap_mid +seed=$(call hold_rule_seed,remap_mid)
PROBE_SILENT_RUN    = +test=silent_window +seed=$(call hold_rule_seed,silent_window)

PROBE_PARTNER_FAIL  := stall of [0-9]* cycles on slice 0 .*(partner), above the 0 allowed
PROBE_OUTSIDE_FAIL  := stall of [0-9]* cycles on slice 0 .*(other), outside the pushed slice's second carrier and its partner
PROBE_STRANDED_FAIL := (stranded), above the STRANDED_STALL of 0
PROBE_SILENT_FAIL   := slice 3: DROP_AGE [0-9]* and DROP_ORDER [0-9]* after the window, expected
PROBE_ROTATION_FAIL := DROP_AGE [0-9]* and DROP_ORDER [0-9]* after the rotation, expected

# -----------------------------------------------------------------------------
# Probe steps
# -----------------------------------------------------------------------------

# The design file is made from designs/ and not from the one in the 2.1
# build folder, which may name the sources of another checkout.
#
# $(call probe_source,FOLDER,FILE,SED SCRIPT,LINES)
define probe_source
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(DUAL_ECO_SOURCE)/rtl $(DUAL_ECO_SOURCE)/tb $(1)/
	sed -i "$(3)" $(1)/rtl/$(2)
	@diff -r $(DUAL_ECO_SOURCE)/rtl $(1)/rtl > $(1)/edit.diff; \
	test "$$(grep -c '^diff' $(1)/edit.diff)" = 1 && grep -q "^diff .*/rtl/$(2)$$" $(1)/edit.diff && \
	  test "$$(grep -c '^<' $(1)/edit.diff)" = $(4) && test "$$(grep -c '^>' $(1)/edit.diff)" = $(4) || \
	  { cat $(1)/edit.diff; echo "the edit does not change exactly what was meant in $(2)"; exit 1; }
	@grep '^[<>]' $(1)/edit.diff
	sed -e 's|"build/dual-eco/src/|"$(1)/|' designs/irc_top-dual-eco.json > $(1)/design.json
endef

# $(call probe_fails,FOLDER,PLUSARGS,LOG NAME,MESSAGE)
define probe_fails
	@start=$$(date +%s); \
	if $(DUAL_ECO_MAKE) DESIGN_TOP=$(1)/design.json RTL_DIR=$(1)/rtl PORT_BENCH="$(HOLD_RULE_BENCH)" \
	    PORT_TOP=irc_tb_hold_rule PORT_LOGS=$(1) PORT_PLUSARGS="$(2)" PORT_RUN=$(3) \
	    bench-ports-extra > $(1)/$(3).out 2>&1; then \
	  echo "irc_tb_hold_rule passed with $(2) on $(1)"; exit 1; \
	fi; \
	grep -m 2 "BENCH FAIL at.*$(4)" $(1)/$(3).log || \
	  { tail -n 5 $(1)/$(3).log; echo "irc_tb_hold_rule failed with $(2) on $(1), but not on its check"; exit 1; }; \
	echo "irc_tb_hold_rule fails with $(2) on $(1), as it should, in $$(( $$(date +%s) - start )) s"
endef

# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------

hold-rule-probe-partner: $(DUAL_ECO_SOURCE)/applied
	$(call probe_source,$(PROBES_BUILD)/partner,$(PROBE_CREDIT_FILE),$(PROBE_CREDIT_EDIT),$(PROBE_CREDIT_LINES))
	$(call probe_fails,$(PROBES_BUILD)/partner,$(PROBE_PARTNER_RUN),partner,$(PROBE_PARTNER_FAIL))

hold-rule-probe-stranded: $(DUAL_ECO_SOURCE)/applied
	$(call probe_source,$(PROBES_BUILD)/stranded,$(PROBE_AGE_FILE),$(PROBE_AGE_EDIT),$(PROBE_AGE_LINES))
	$(call probe_fails,$(PROBES_BUILD)/stranded,$(PROBE_STRANDED_RUN),stranded,$(PROBE_STRANDED_FAIL))

hold-rule-probe-outside: $(DUAL_ECO_SOURCE)/applied
	$(call probe_source,$(PROBES_BUILD)/outside,$(PROBE_CREDIT_FILE),$(PROBE_CREDIT_EDIT),$(PROBE_CREDIT_LINES))
	$(call probe_fails,$(PROBES_BUILD)/outside,$(PROBE_OUTSIDE_RUN),outside,$(PROBE_OUTSIDE_FAIL))

hold-rule-probe-drops: $(DUAL_ECO_SOURCE)/applied
	$(call probe_source,$(PROBES_BUILD)/drops,$(PROBE_DROP_FILE),$(PROBE_DROP_EDIT),$(PROBE_DROP_LINES))
	$(call probe_fails,$(PROBES_BUILD)/drops,$(PROBE_SILENT_RUN),silent,$(PROBE_SILENT_FAIL))
	$(call probe_fails,$(PROBES_BUILD)/drops,$(PROBE_STRANDED_RUN),rotation,$(PROBE_ROTATION_FAIL))

# each probe in turn, on after a failure
hold-rule-probes:
	$(call run_steps,$(addprefix hold-rule-probe-,$(HOLD_RULE_PROBES)))

endif
