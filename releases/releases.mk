# =============================================================================
# releases.mk  --  manifest of the released layouts and 2.2 sign-off
# =============================================================================

ifndef DUAL_INNER

RELEASE_MANIFEST := releases/manifest.sha256
RELEASE_WORK     := $(BUILD)/releases
RELEASE_SCRIPT   := $(PYTHON) scripts/release_manifest.py

.PHONY: release-manifest release-manifest-check release-manifest-selftest signoff-runs-dual-age \
        signoff-all-configurations

# -----------------------------------------------------------------------------
# Manifest of releases 1.0 to 2.1
# -----------------------------------------------------------------------------

# The manifest's header names the build that it was written from, so the
# build must be named on the command line: make release-manifest
# MANIFEST_SOURCE="the build of ...".
release-manifest:
	@test -n "$(MANIFEST_SOURCE)" || { echo "release-manifest: name the build in MANIFEST_SOURCE"; exit 1; }
	$(RELEASE_SCRIPT) write --build $(BUILD) --source "$(MANIFEST_SOURCE)" --out $(RELEASE_MANIFEST)

release-manifest-check:
	$(RELEASE_SCRIPT) check --build $(BUILD) $(RELEASE_MANIFEST)

# The check must fail on a copy of the 1.0 slice's GDS with one byte of a
# shape changed, pass with one date changed, and fail on a dropped line, an
# extra line and a missing file. The other files are linked, not copied.
release-manifest-selftest:
	$(RELEASE_SCRIPT) selftest --build $(BUILD) --work $(RELEASE_WORK)/selftest $(RELEASE_MANIFEST)

# -----------------------------------------------------------------------------
# Steps and sign-off runs with their wall times
# -----------------------------------------------------------------------------

# $(call run_timed_steps,STEPS): every step, also after a failure, each
# closed by its wall time
define run_timed_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed after $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# $(call run_groups,GROUPS): the groups one after another, the runs of a
# group (joined by +) side by side, each logged with its wall time in
# $(SIGNOFF_RUNS)/RUN.log. The recipe names make only through this call,
# so make -n prints the loop and never writes over a run's log.
define run_groups
	@mkdir -p $(SIGNOFF_RUNS)
	@status=0; \
	for group in $(1); do \
	  echo "=== $$group"; pids=; \
	  for run in $$(echo $$group | tr + ' '); do \
	    { start=$$(date +%s); $(MAKE) --no-print-directory $$run > $(SIGNOFF_RUNS)/$$run.log 2>&1; rc=$$?; \
	      echo "$$run exit $$rc after $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_RUNS)/$$run.log; exit $$rc; } & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for run in $$(echo $$group | tr + ' '); do tail -n 2 $(SIGNOFF_RUNS)/$$run.log; done; \
	done; \
	exit $$status
endef

# The earlier releases' own checks that need no sign-off run of their own
EARLIER_OWN_STEPS := signoff-scripts eco-clocks check-withdrawn-layout check-floorplan eco-check-patch \
                     xcheck scan-slice scan-top scan-eco eco-diff-selftest \
                     dual-check-patch $(addprefix dual-,xcheck scan-slice scan-top signoff-scripts check-withdrawn-layout \
                                                        check-floorplan bench-past-bound) \
                     dual-eco-check-patch dual-eco-diff-selftest dual-eco-equiv-selftest dual-eco-equiv-top dual-eco-xcheck \
                     dual-eco-scan dual-eco-bench-credits dual-eco-bench-hold-rule dual-eco-bench-hold-rule-selftest \
                     dual-eco-mutant-100

# The 2.2 slice first, since the top's run reads its report, then the top
# with the slice's equivalence proof beside it. Two top runs never go side
# by side: they outgrow the machine's memory.
DUAL_AGE_PAIRS := signoff-run-slice-dual-age signoff-run-top-dual-age+dual-age-equiv-slice

signoff-runs-dual-age:
	$(call run_groups,$(DUAL_AGE_PAIRS))

# All nine configurations: the groups of SIGNOFF_PAIRS with the 2.2 slice
# beside the 2.1 top, which runs alone there, and then the 2.2 top with the
# 2.2 slice's proof.
ALL_SIGNOFF_PAIRS := $(patsubst signoff-run-top-dual-eco,signoff-run-top-dual-eco+signoff-run-slice-dual-age,$(SIGNOFF_PAIRS)) \
                     signoff-run-top-dual-age+dual-age-equiv-slice

signoff-all-configurations:
	@test -n "$(filter %+signoff-run-slice-dual-age,$(ALL_SIGNOFF_PAIRS))" || \
	  { echo "signoff-all-configurations: no group of SIGNOFF_PAIRS takes the 2.2 slice's run"; exit 1; }
	$(call run_groups,$(ALL_SIGNOFF_PAIRS))
	$(call run_timed_steps,$(ALL_OWN_STEPS))

endif
