# =============================================================================
# age-runs-2.2.mk  --  testbench runs of the release 2.2 age rule
# =============================================================================

ifndef DUAL_INNER

.PHONY: dual-age-bench-age dual-age-bench-age-selftest dual-age-bench-age-on-2.1 dual-age-bench-age-ci

# The runs of the age rule stand in the 2.2 testbench and run in a wrapper
# around the hold-rule and credit checks. Each run logs in a folder of its
# own, and make dual-age-bench-age goes on through every run after a failure.
AGE_BENCH := tests/dual/irc_tb_credits.sv tests/dual-eco/irc_tb_hold_rule.sv tests/dual-age/irc_tb_age.sv
AGE_LOGS  := $(BUILD)/age-bench
AGE_RUNS  := stop_age_22_silent:31 stop_age_22_past:32 stop_age_22_remap:33 stop_age_22_ctl:34 stop_age_22_link:35 \
             rotating_order:36 silent_drain:37 restart:38 all_stop:39 silent_burst:40

age_names = $(foreach run,$(AGE_RUNS),$(firstword $(subst :, ,$(run))))
age_seed  = $(lastword $(subst :, ,$(filter $(1):%,$(AGE_RUNS))))
age_args  = $(if $(filter stop_age_22_%,$(1)),+test=stop_age_22 +age_cause=$(patsubst stop_age_22_%,%,$(1)),+test=$(1)) \
            +seed=$(call age_seed,$(1))

# $(call age_run,MAKE,PLUSARGS,FOLDER,LOG NAME)
age_run = $(1) PORT_BENCH="$(AGE_BENCH)" PORT_TOP=irc_tb_age PORT_LOGS=$(3) PORT_PLUSARGS="$(2)" PORT_RUN=$(4) \
            bench-ports-extra

# -----------------------------------------------------------------------------
# Runs on the 2.2 sources
# -----------------------------------------------------------------------------

dual-age-bench-age-run-%: $(DUAL_AGE_DESIGN)
	@test -n "$(call age_seed,$*)" || { echo "no age run $*"; exit 1; }
	@mkdir -p $(AGE_LOGS)/$*
	@status=0; \
	$(call age_run,$(DUAL_AGE_PORT_MAKE),$(call age_args,$*),$(AGE_LOGS)/$*,$*) || status=1; \
	grep -h "^FIGURE" $(AGE_LOGS)/$*/$*.log > $(AGE_LOGS)/$*/$*.figures; \
	echo "$$(wc -l < $(AGE_LOGS)/$*/$*.figures) figures in $(AGE_LOGS)/$*/$*.figures"; \
	grep -m 8 "^BENCH FAIL at" $(AGE_LOGS)/$*/$*.log; \
	exit $$status

dual-age-bench-age: $(DUAL_AGE_DESIGN)
	@status=0; \
	for run in $(age_names); do \
	  $(MAKE) --no-print-directory dual-age-bench-age-run-$$run || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Selftests
# -----------------------------------------------------------------------------

# Each selftest gives a short run a bad input and expects the failure of its
# own check, which the same run without it must not show: a limit cut or a
# rate raised past the measured figure, the congestion mark forced low, or
# an expected count changed.
AGE_TESTS := $(AGE_LOGS)/selftest
AGE_EARLY := +test=stop_age_22 +seed=32 +age_cause=past +age_place=early +age_stop=1000
AGE_PAST  := +test=stop_age_22 +seed=32 +age_cause=past +age_place=mid +age_stop=3000
AGE_DRAIN := +test=silent_drain +seed=37 +drain_column=3
AGE_LONG  := +test=all_stop +seed=39 +all_stop_part=long
AGE_SHORT := +test=all_stop +seed=39 +all_stop_part=short
AGE_UNMAP := +test=restart +seed=38 +restart_part=unmap_short
AGE_LINK  := +test=restart +seed=38 +restart_part=link_short

age_test_run = $(call age_run,$(DUAL_AGE_PORT_MAKE),$(1),$(AGE_TESTS),$(2))

# Records counted due at the ingress this many cycles before their age
# drop can come back
AGE_SPREAD_CUT := 200
comma := ,

# $(call age_fails,BASE LOG NAME,PLUSARGS,LOG NAME,MESSAGE)
define age_fails
	if grep -q "BENCH FAIL at.*$(4)" $(AGE_TESTS)/$(1).log; then \
	  echo "$(1) fails on \"$(4)\" without a bad input"; exit 1; \
	fi; \
	if $(call age_test_run,$(2),$(3)) > $(AGE_TESTS)/$(3).out 2>&1; then \
	  echo "irc_tb_age passed with $(2)"; exit 1; \
	fi; \
	grep -m 2 "BENCH FAIL at.*$(4)" $(AGE_TESTS)/$(3).log || \
	  { echo "irc_tb_age failed with $(2), but not on its check"; exit 1; }; \
	echo "irc_tb_age fails with $(2), as it should"
endef

# $(call age_figure,LOG NAME,FIGURE)
age_figure = $$(sed -n 's/^FIGURE $(2) //p' $(AGE_TESTS)/$(1).log | head -n 1)

dual-age-bench-age-selftest: $(DUAL_AGE_DESIGN)
	@mkdir -p $(AGE_TESTS)
	-$(call age_test_run,$(AGE_EARLY),early)
	-$(call age_test_run,$(AGE_PAST),past)
	-$(call age_test_run,$(AGE_DRAIN),drain)
	-$(call age_test_run,$(AGE_LONG),long)
	-$(call age_test_run,$(AGE_SHORT),short)
	-$(call age_test_run,$(AGE_UNMAP),unmap)
	-$(call age_test_run,$(AGE_LINK),link)
	@drops=$(call age_figure,unmap,restart_unmap_short_drop_margin); \
	test -n "$$drops" || { echo "the unmapped carrier gave no drop count"; exit 1; }; \
	first=$(call age_figure,drain,silent_drain_c3_cause_first_stall_cycles); \
	first_limit=$(call age_figure,drain,silent_drain_c3_cause_first_stall_limit); \
	per_rb=$(call age_figure,past,stop_age_22_past_mid_3000_cause_stall_per_rb_cycles); \
	per_rb_limit=$(call age_figure,past,stop_age_22_past_mid_3000_cause_stall_per_rb_limit); \
	repay=$(call age_figure,drain,silent_drain_c3_lag_repay_margin); \
	drain=$(call age_figure,past,stop_age_22_past_mid_3000_stall_margin_drain_cycles); \
	mission=$(call age_figure,early,stop_age_22_past_early_1000_stall_margin_mission_cycles); \
	test -n "$$first" -a -n "$$first_limit" -a -n "$$per_rb" -a -n "$$per_rb_limit" -a -n "$$repay" \
	  -a -n "$$drain" -a -n "$$mission" || \
	  { echo "a figure for the cuts is missing"; exit 1; }; \
	status=0; \
	( $(call age_fails,past,$(AGE_PAST) +stall_cut=$$((drain + 1)),drain_cut,allowed in the drain) ) || status=1; \
	( $(call age_fails,past,$(AGE_PAST) +stall_cut=$$((per_rb_limit - per_rb + 1)),per_rb_cut,allowed per RB time) ) || status=1; \
	( $(call age_fails,drain,$(AGE_DRAIN) +first_cut=$$((first_limit - first + 1)),first_cut,once per carrier of a site falling silent) ) || status=1; \
	( $(call age_fails,drain,$(AGE_DRAIN) +rate_raise=$$((repay + 1)),rate_raise,cycles per RB time$(comma) below the) ) || status=1; \
	( $(call age_fails,long,$(AGE_LONG) +age_cut=$(AGE_SPREAD_CUT),age_cut,fewer than the) ) || status=1; \
	( $(call age_fails,early,$(AGE_EARLY) +stall_cut=$$((mission + 1)),mission_cut,allowed at the mission rate) ) || status=1; \
	( $(call age_fails,drain,$(AGE_DRAIN) +mark_force=low,mark_low,not held through the egress stop) ) || status=1; \
	( $(call age_fails,short,$(AGE_SHORT) +owed_extra=1,owed_extra,expected results missing) ) || status=1; \
	( $(call age_fails,short,$(AGE_SHORT) +watch_limit=100,watch_limit,no result for) ) || status=1; \
	( $(call age_fails,unmap,$(AGE_UNMAP) +drops_cut=$$((drops + 1)),cut_drops,may leave unpaired) ) || status=1; \
	( $(call age_fails,unmap,$(AGE_UNMAP) +unmapped_shift=1000,unmapped_shift,DROP_UNMAPPED reads) ) || status=1; \
	( $(call age_fails,link,$(AGE_LINK) +loss_cut=6,loss_cut,where a reset may take) ) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# The same runs on the 2.1 design
# -----------------------------------------------------------------------------

# The 2.1 RTL with the 2.2 testbench. Release 2.1 returns an age drop's
# credit late after a hold (review finding D5), so a silent site must fail on
# a stall without hold above its drain limit. The target passes only when
# both runs fail so. The other causes are not run here because their 2.1
# stalls stay within the 2.2 limits in these runs: a partner 3,600 cycles
# late may wait in a drain, one record lost in a link reset gives no stall
# on 2.1, and stranded records keep the behaviour of release 2.1.
AGE_ON_21        := $(AGE_LOGS)/on-2.1
AGE_ON_21_DESIGN := $(AGE_ON_21)/irc_top-age-on-2.1.json
AGE_ON_21_RUNS   := stop_age_22_silent silent_drain

$(AGE_ON_21_DESIGN): designs/irc_top-dual-eco.json $(DUAL_ECO_SOURCE)/applied $(DUAL_AGE_SOURCE)/applied
	mkdir -p $(@D)
	sed -e 's|"build/dual-eco/src/rtl/|"$(DUAL_ECO_SOURCE)/rtl/|' -e 's|"build/dual-eco/src/tb/|"$(DUAL_AGE_SOURCE)/tb/|' $< > $@

dual-age-bench-age-on-2.1-run-%: $(AGE_ON_21_DESIGN)
	@mkdir -p $(AGE_ON_21)/$*
	@if $(call age_run,$(DUAL_ECO_MAKE) DESIGN_TOP=$(AGE_ON_21_DESIGN),$(call age_args,$*),$(AGE_ON_21)/$*,$*) \
	    > $(AGE_ON_21)/$*/run.out 2>&1; then \
	  echo "$* passed on the 2.1 design"; exit 1; \
	fi; \
	grep -h "^FIGURE" $(AGE_ON_21)/$*/$*.log > $(AGE_ON_21)/$*/$*.figures; \
	grep -Eq "BENCH FAIL at.*above the [0-9]+ allowed (in the drain|once per carrier)" $(AGE_ON_21)/$*/$*.log || \
	  { grep -m 4 "^BENCH FAIL" $(AGE_ON_21)/$*/$*.log; echo "$* failed on the 2.1 design, but not on a stall in the drain"; \
	    exit 1; }; \
	longest=$$(sed -n 's/^FIGURE .*_cause_\(longest_stall_drain\|first_stall\)_cycles //p' $(AGE_ON_21)/$*/$*.figures | \
	  sort -n | tail -n 1); \
	lost=$$(awk '/_pairs_within_bound_lost / { n += $$3 } END { print n + 0 }' $(AGE_ON_21)/$*/$*.figures); \
	echo "$* fails on the 2.1 design, as it should: stalls without hold up to $$longest cycles in the drain," \
	  "$$lost pairs within the bound lost"

dual-age-bench-age-on-2.1: $(AGE_ON_21_DESIGN)
	@status=0; \
	for run in $(AGE_ON_21_RUNS); do \
	  $(MAKE) --no-print-directory dual-age-bench-age-on-2.1-run-$$run || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The short runs of the age rule and the selftests around them
AGE_CI_RUNS := rotating_order silent_burst silent_drain restart

dual-age-bench-age-ci: $(DUAL_AGE_DESIGN)
	@status=0; \
	for run in $(AGE_CI_RUNS); do \
	  $(MAKE) --no-print-directory dual-age-bench-age-run-$$run || status=1; \
	done; \
	$(MAKE) --no-print-directory dual-age-bench-age-selftest || status=1; \
	exit $$status

endif
