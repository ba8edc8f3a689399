# the test command of the README: every step runs, and the summary counts them
CI_STEPS := model-test unit-datapath latency unit-estimator unit-solver unit-solver-bad unit-control unit-control-bad-busy \
            solver-pivot-widths solver-pivot-proof bench-taps6 bench-four-state bench-four-state-bad \
            signoff-function place check-floorplan scan-shift equivalence early test-unit-cells \
            eco-sources eco-bench eco-bench-base eco-unit-control eco-unit-control-bad-strobes eco-unit-estimation-control \
            eco-unit-estimator signoff-eco-function signoff-spares-function \
            metal-sources metal-unit-sequencer metal-unit-sequencer-bad metal-unit-estimation-control \
            metal-unit-estimator metal-survivors metal-bench signoff-metal-function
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
# before it gave. The release 1.1 layout is built to GDS and judged by the
# sign-off command with its own configuration, and the functional ECO of
# release 1.2 is made on that database and judged by its own. The spare cells
# of release 1.3 are added to the ECO database, and the metal-only fix of
# release 1.4 is made on the spare layout, each judged by a configuration of
# its own. The project's scripts and the hand-off views run on the fixed
# layout, which is the one handed off. The earlier layouts keep their
# sign-off, equivalence and scan shift, the spare layout its changes and the
# unchanged spare check, and of their views only release 1.1's abstract is
# written, for the pin comparison.
SIGNOFF_STEPS := signoff-full equivalence-final scan-shift-final unit-cells worst-paths \
                 signoff-eco-full eco-timing eco-equivalence eco-equivalence-bad eco-scan-shift \
                 signoff-spares-full spares-changes spares-changes-bad spares-changed-nets spares-changed-nets-bad \
                 spares-equivalence spares-scan-shift spare-check spare-check-bad \
                 signoff-metal-full metal-timing metal-changes metal-changes-bad metal-changed-nets metal-changed-nets-bad \
                 metal-equivalence metal-scan-shift metal-own-checks metal-masks metal-masks-bad \
                 metal-spare-check metal-spare-check-bad metal-spare-list metal-spare-reach \
                 metal-views metal-check-views metal-check-handoff-sdc metal-check-model-arcs metal-grid-trial \
                 metal-lef-pins metal-bench metal-bench-base metal-unit-sequencer metal-unit-sequencer-bad

# the layouts are built one after the other first, since each starts from the
# one before it
SIGNOFF_LAYOUTS := handoff eco-synth eco-final spares-final metal-synth metal-final

# the four sign-off runs then go side by side, in SIGNOFF_SIDE_BY_SIDE slots
# of SIGNOFF_THREADS threads each. They read the layouts as built, and make
# is told not to remake them (-o), so that no two runs update the same stage
# key at once. Each run's output goes to its log and is printed when all have
# ended. make release gives every run the release bars (SIGNOFF_BARS).
# Two slots of 7 threads take 14 of the 15 cores. A run of the release 1.1
# configuration peaked at 12.9 GB on 7 threads and 12.5 GB on 4, so two fit
# in the machine's 47 GB beside other work, where four would not.
SIGNOFF_RUNS        := signoff-full signoff-eco-full signoff-spares-full signoff-metal-full
SIGNOFF_SIDE_BY_SIDE ?= 2
SIGNOFF_THREADS     ?= 7
SIGNOFF_BARS        ?=
signoff_run_logs    := build/signoff/runs
signoff_built        = handoff $(eco_final_dir)/$(FLOW_TOP).gds $(eco_netlist) $(spares_layout).gds \
                       $(metal_layout).gds $(metal_netlist)

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_LAYOUTS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	mkdir -p $(signoff_run_logs); \
	set --; \
	for run in $(filter $(SIGNOFF_RUNS),$(SIGNOFF_STEPS)); do \
	  if [ $$# -ge $(SIGNOFF_SIDE_BY_SIDE) ]; then wait $$1; shift; fi; \
	  rm -f $(signoff_run_logs)/$$run.status; \
	  echo "started $$run ($(SIGNOFF_THREADS) threads, log $(signoff_run_logs)/$$run.log)"; \
	  ( start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$run FLOW_THREADS=$(SIGNOFF_THREADS) $(addprefix -o ,$(signoff_built)) \
	      > $(signoff_run_logs)/$$run.log 2>&1; \
	    status=$$?; \
	    echo "$$run ended after $$(( $$(date +%s) - start )) s" >> $(signoff_run_logs)/$$run.log; \
	    echo $$status > $(signoff_run_logs)/$$run.status ) & \
	  set -- "$$@" $$!; \
	done; \
	wait; \
	for run in $(filter $(SIGNOFF_RUNS),$(SIGNOFF_STEPS)); do \
	  cat $(signoff_run_logs)/$$run.log; \
	  test "$$(cat $(signoff_run_logs)/$$run.status 2>/dev/null)" = 0 || failed="$$failed $$run"; \
	done; \
	for step in $(filter-out $(SIGNOFF_RUNS),$(SIGNOFF_STEPS)); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "make signoff failed:$${failed:- none}"; \
	test -z "$$failed"

# a release: the whole sign-off with the release bars in each configuration's
# run, in place of the plain runs. No item is pending and no bench or fault is
# kept for releases alone, so a release run judges what a plain one does: on
# the release 1.1 layout both gave the same 34 checks with the same items and
# the same 122 figures, apart from the simulator's wall time.
.PHONY: release
release:
	@failed=""; \
	$(MAKE) --no-print-directory signoff SIGNOFF_BARS=--release || failed="$$failed signoff"; \
	echo "make release failed:$${failed:- none}"; \
	test -z "$$failed"
