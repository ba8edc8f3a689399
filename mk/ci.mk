# the test command of the README: every step runs, and the summary counts them
CI_STEPS := model-test unit-datapath latency unit-estimator unit-solver unit-solver-bad unit-control \
            unit-control-bad-busy unit-control-bad-clear unit-control-bad-strobes unit-estimation-control \
            unit-sequencer unit-sequencer-bad unit-survivors unit-lane unit-axi-split unit-axi-split-bad \
            bench-revision-03 bench-release-2-0 \
            assertions-bad solver-pivot-widths solver-pivot-proof bench-taps6 bench-four-state bench-four-state-bad \
            signoff-function place check-floorplan scan-shift equivalence early test-unit-cells
CI_LOG   := build/ci

.PHONY: ci signoff-function

# lock, design, bench, coverage and mutants of the sign-off command, in a folder of their own
signoff-function:
	signoff run signoff/wasaga_iqc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; failures="$$failures $$step"; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	  if [ $$verdict = FAIL ]; then tail -n 25 $(CI_LOG)/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off from a clean checkout, each step run whatever the one
# before it gave: the layout to GDS, the sign-off command on it, and then
# every project script on the same layout and the parasitics of that run
SIGNOFF_STEPS := signoff-full equivalence-final scan-shift-final unit-cells worst-paths own-checks reset-x-bad \
                 check-views check-handoff-sdc check-model-arcs test-model-arcs-untimed grid-trial pin-table-compare \
                 pin-table-compare-bad \
                 spares-check spares-check-bad spares-list spares-reach spares-reach-bad spares-kept spares-kept-bad

SIGNOFF_BARS ?=

.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "make signoff failed:$${failed:- none}"; \
	test -z "$$failed"

# a release: the whole sign-off with the release bars in place of the plain
# run. No item is pending and no bench or fault is kept for releases alone, so
# a release run judges what a plain one does: on the release 1.1 layout both
# gave the same 34 checks with the same items and the same 122 figures, apart
# from the simulator's wall time.
.PHONY: release
release:
	@failed=""; \
	$(MAKE) --no-print-directory signoff SIGNOFF_BARS=--release || failed="$$failed signoff"; \
	echo "make release failed:$${failed:- none}"; \
	test -z "$$failed"
