ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_THREADS := 3
ECO_UNIT_THREADS ?= 2

ECO_BENCH_TB := $(ECO_SRC)/tb/$(BENCH_TOP).sv
ECO_BENCH_MODELS := $(addprefix $(ECO_SRC)/,$(BENCH_MODELS))

# runs that carry the checks of the clearable statistics; every run checks the revision
ECO_BENCH_STATISTICS_RUNS := axi discards review

.PHONY: eco-bench eco-bench-base eco-unit-control eco-unit-estimation-control

# the patched bench built as the sign-off command builds it, into folder $(1) from the rtl list $(2)
define eco_bench_build
	@mkdir -p $(1)
	$(SIM_VERILATE) --binary --timing -j $(ECO_BENCH_THREADS) --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -Mdir $(1)/obj -o $(BENCH_TOP) \
	  $(2) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB) > $(1)/build.log 2>&1 \
	  || (tail -20 $(1)/build.log; exit 1)
endef

# every run of the bench in folder $(1), timed. A run passes with a clean exit, BENCH PASS as its last line
# before the simulator's own report lines (those that begin with a dash) and no failure line; the verdicts go to
# $(1)/verdicts
define eco_bench_runs
	@rm -f $(1)/verdicts; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 300 $(1)/obj/$(BENCH_TOP) +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    echo "$$run fail" >> $(1)/verdicts; echo "FAIL $$run $$took ms ($$log)"; \
	  else \
	    echo "$$run pass" >> $(1)/verdicts; echo "pass $$run $$took ms"; \
	  fi; \
	done; \
	echo "runs took $$total ms"
endef

$(ECO_BENCH_DIR)/patched/obj/$(BENCH_TOP): $(ECO_SRC)/design.json
	$(call eco_bench_build,$(ECO_BENCH_DIR)/patched,$(addprefix $(ECO_SRC)/,$(BENCH_RTL)))

eco-bench: $(ECO_BENCH_DIR)/patched/obj/$(BENCH_TOP)
	$(call eco_bench_runs,$(ECO_BENCH_DIR)/patched)
	@! grep -q " fail$$" $(ECO_BENCH_DIR)/patched/verdicts

# the release 1.1 rtl must be refused in every run on the revision, and in the runs with the statistics checks
# on those checks as well
$(ECO_BENCH_DIR)/base/obj/$(BENCH_TOP): $(ECO_SRC)/design.json $(BENCH_RTL)
	$(call eco_bench_build,$(ECO_BENCH_DIR)/base,$(BENCH_RTL))

eco-bench-base: $(ECO_BENCH_DIR)/base/obj/$(BENCH_TOP)
	$(call eco_bench_runs,$(ECO_BENCH_DIR)/base)
	@missed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/base/$$run.log; \
	  grep -q "^BENCH FAIL ID revision" $$log || missed="$$missed $$run:revision"; \
	  failures=$$(grep -c "^BENCH FAIL .*\(EST_UPDATES\|EST_DISCARDS\)" $$log); \
	  case " $(ECO_BENCH_STATISTICS_RUNS) " in \
	    *" $$run "*) \
	      [ $$failures -gt 0 ] || missed="$$missed $$run:statistics"; \
	      echo "$$run refused on the revision and in $$failures statistics checks, first:"; \
	      grep -m 1 "^BENCH FAIL .*\(EST_UPDATES\|EST_DISCARDS\)" $$log | sed 's/^/  /';; \
	    *) echo "$$run refused: $$(grep -m 1 '^BENCH FAIL' $$log)";; \
	  esac; \
	done; \
	if [ -n "$$missed" ]; then echo "FAIL: the release 1.1 rtl passed these checks:$$missed"; exit 1; fi; \
	echo "the release 1.1 rtl is refused in every run"

# the package is copied with another tap count, since TAPS is a package constant
ECO_PACKAGES := $(ECO_DIR)/packages

$(ECO_PACKAGES)/taps%/wiq_pkg.sv: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $(ECO_SRC)/rtl/wiq_pkg.sv > $@
	@grep -q 'localparam int TAPS = $*;' $@

# one unit bench run; it passes only with a clean exit and $(3) as its last line
define eco_unit_run
	status=0; \
	$(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(ECO_UNIT_THREADS) $(1) > $(2) 2>&1 || status=$$?; \
	echo "$$(basename $(2) .log): $$(grep -v '^- ' $(2) | tail -n 1)"; \
	if [ $$status -ne 0 ] || ! grep -v '^- ' $(2) | tail -n 1 | grep -q '^$(3)'; then echo "failed: $(2)"; exit 1; fi
endef

# a bad copy $(2) of file $(1), made by the sed expressions $(3), must change exactly $(4) lines
define eco_bad_copy
	@mkdir -p $(dir $(2))
	sed $(3) $(1) > $(2).edited
	@edits=$$(diff $(1) $(2).edited | grep -c '^>' || true); \
	if [ $$edits -ne $(4) ]; then echo "FAIL: $(2) has $$edits edited lines, expected $(4)"; exit 1; fi

endef

# control unit bench on the patched register file, at every tap count and from random start states
ECO_CONTROL_DIR := $(ECO_DIR)/control
ECO_CONTROL_RTL := $(ECO_SRC)/rtl/wiq_reset_sync.sv $(ECO_SRC)/rtl/wiq_axi_slave.sv
ECO_CONTROL_BENCH := $(ECO_SRC)/tests/unit/control/wiq_control_tb.sv

# bad copies of the register file: a write to EST_DISCARDS clears every field whatever its strobes, or a write
# to either statistic is refused as in release 1.1
ECO_CONTROL_BAD_all_fields := -e 's/SEL_EST_DISCARDS\]}} \& req_wstrb;/SEL_EST_DISCARDS]}} \& {4{|req_wstrb}};/'
ECO_CONTROL_BAD_refused := -e 's/(select_d \& WRITE_REFUSED)/(select_d \& READ_ONLY)/'
ECO_CONTROL_BAD := all_fields refused

eco-unit-control: $(foreach taps,3 4 5 6,$(ECO_PACKAGES)/taps$(taps)/wiq_pkg.sv)
	@mkdir -p $(ECO_CONTROL_DIR)
	@set -e; \
	for taps in 3 4 5 6; do \
	  for seed in 1 2 3; do \
	    $(call eco_unit_run,$(SIM_TOP_FLAG) wiq_control_tb $(SIM_SEED_FLAG) $$seed $(ECO_PACKAGES)/taps$$taps/wiq_pkg.sv $(ECO_CONTROL_RTL) $(ECO_SRC)/rtl/wiq_regfile.sv $(ECO_CONTROL_BENCH) +seed=$$seed,$(ECO_CONTROL_DIR)/taps$${taps}_seed$$seed.log,UNIT PASS); \
	  done; \
	done; \
	for seed in 1 2 3; do \
	  $(call eco_unit_run,$(SIM_TOP_FLAG) wiq_control_tb $(SIM_SEED_FLAG) $$seed $(SIM_RANDOM_STATE_FLAG)$$seed $(SIM_STATE_MODULE_FLAG) wiq_axi_slave $(SIM_STATE_MODULE_FLAG) wiq_regfile $(SIM_STATE_MODULE_FLAG) wiq_reset_sync $(ECO_PACKAGES)/taps4/wiq_pkg.sv $(ECO_CONTROL_RTL) $(ECO_SRC)/rtl/wiq_regfile.sv $(ECO_CONTROL_BENCH) +seed=$$seed,$(ECO_CONTROL_DIR)/random_start_seed$$seed.log,UNIT PASS); \
	done
	$(foreach bad,$(ECO_CONTROL_BAD),$(call eco_bad_copy,$(ECO_SRC)/rtl/wiq_regfile.sv,$(ECO_CONTROL_DIR)/$(bad)/wiq_regfile.sv,$(ECO_CONTROL_BAD_$(bad)),1))
	@for bad in $(ECO_CONTROL_BAD); do \
	  log=$(ECO_CONTROL_DIR)/$$bad/run.log; \
	  $(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(ECO_UNIT_THREADS) $(SIM_TOP_FLAG) wiq_control_tb $(SIM_SEED_FLAG) 1 \
	    $(ECO_PACKAGES)/taps3/wiq_pkg.sv $(ECO_CONTROL_RTL) $(ECO_CONTROL_DIR)/$$bad/wiq_regfile.sv.edited $(ECO_CONTROL_BENCH) +seed=1 \
	    > $$log 2>&1; \
	  if grep -q "clear pulses\|same-cycle clear\|write 03[8c]: response" $$log && ! grep -q "^UNIT PASS" $$log; then \
	    echo "bad copy $$bad refused: $$(grep -m 1 'clear pulses\|same-cycle clear\|write 03[8c]: response' $$log | sed 's/^.*:[0-9]*: *[0-9]* //')"; \
	  else echo "FAIL: bad copy $$bad passed or failed for another reason ($$log)"; exit 1; fi; \
	done

# estimation control bench on the patched copy, with the solver stand-in of the estimator unit bench
ECO_ESTIMATION_DIR := $(ECO_DIR)/estimation_control
ECO_ESTIMATION_RTL := $(addprefix $(ECO_SRC)/rtl/,wiq_clock_gate.sv wiq_sram.sv wiq_buffer.sv wiq_correlator_product.sv \
  wiq_correlator_lane.sv wiq_correlator.sv wiq_capture_sequencer.sv wiq_estimator.sv)
ECO_ESTIMATION_BENCH := $(ECO_BENCH_MODELS) $(ECO_SRC)/tests/unit/estimator/estimator_bench_pkg.sv \
  $(ECO_SRC)/tests/unit/estimator/wiq_solver_standin.sv \
  $(ECO_SRC)/tests/unit/estimation_control/wiq_estimation_control_tb.sv
ECO_ESTIMATION_MODULES := wiq_estimation_control wiq_capture_sequencer wiq_correlator wiq_correlator_lane wiq_buffer

# bad copies of the estimation control: the clear wins over a count of its cycle, or the count wins and the
# clear is lost. The unit's own assertions are taken out of each, so that only the bench can refuse it
ECO_ESTIMATION_BAD_clear_wins := -e 's/<= 32.(commit_we_q);/<= 32'\''d0;/' -e 's/<= 8.([a-z_]*_event);/<= 8'\''d0;/'
ECO_ESTIMATION_BAD_count_wins := -e 's/if (clear_updates) begin/if (clear_updates \&\& !commit_we_q) begin/' \
  -e 's/if (clear_discards\[0\]) begin/if (clear_discards[0] \&\& !ctt_event) begin/' \
  -e 's/if (clear_discards\[1\]) begin/if (clear_discards[1] \&\& !tx_gap_event) begin/' \
  -e 's/if (clear_discards\[2\]) begin/if (clear_discards[2] \&\& !pivot_event) begin/' \
  -e 's/if (clear_discards\[3\]) begin/if (clear_discards[3] \&\& !lane_event) begin/'
ECO_ESTIMATION_BAD := clear_wins count_wins

eco-unit-estimation-control: $(ECO_PACKAGES)/taps3/wiq_pkg.sv $(ECO_PACKAGES)/taps6/wiq_pkg.sv
	@mkdir -p $(ECO_ESTIMATION_DIR)
	@set -e; \
	for taps in 3 6; do \
	  $(call eco_unit_run,$(SIM_TOP_FLAG) wiq_estimation_control_tb $(ECO_PACKAGES)/taps$$taps/wiq_pkg.sv $(ECO_ESTIMATION_RTL) $(ECO_SRC)/rtl/wiq_estimation_control.sv $(ECO_ESTIMATION_BENCH),$(ECO_ESTIMATION_DIR)/taps$$taps.log,BENCH PASS); \
	done; \
	for seed in 1 2 3; do \
	  $(call eco_unit_run,$(SIM_TOP_FLAG) wiq_estimation_control_tb $(SIM_SEED_FLAG) $$seed $(SIM_RANDOM_STATE_FLAG)$$seed $(foreach module,$(ECO_ESTIMATION_MODULES),$(SIM_STATE_MODULE_FLAG) $(module)) $(ECO_PACKAGES)/taps3/wiq_pkg.sv $(ECO_ESTIMATION_RTL) $(ECO_SRC)/rtl/wiq_estimation_control.sv $(ECO_ESTIMATION_BENCH),$(ECO_ESTIMATION_DIR)/random_start_seed$$seed.log,BENCH PASS); \
	done
	$(foreach bad,$(ECO_ESTIMATION_BAD),$(call eco_bad_copy,$(ECO_SRC)/rtl/wiq_estimation_control.sv,$(ECO_ESTIMATION_DIR)/$(bad)/wiq_estimation_control.sv,$(ECO_ESTIMATION_BAD_$(bad)),5))
	@for bad in $(ECO_ESTIMATION_BAD); do \
	  copy=$(ECO_ESTIMATION_DIR)/$$bad/wiq_estimation_control.sv; \
	  sed '/assert property/,/);/d' $$copy.edited > $$copy; \
	  if grep -q "assert property" $$copy; then echo "FAIL: $$copy keeps an assertion"; exit 1; fi; \
	  log=$(ECO_ESTIMATION_DIR)/$$bad/run.log; \
	  $(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(ECO_UNIT_THREADS) $(SIM_TOP_FLAG) wiq_estimation_control_tb \
	    $(ECO_PACKAGES)/taps3/wiq_pkg.sv $(ECO_ESTIMATION_RTL) $$copy $(ECO_ESTIMATION_BENCH) > $$log 2>&1; \
	  if grep -q "^BENCH FAIL clear with the count: .* expected 1 " $$log && ! grep -q "^BENCH PASS" $$log; then \
	    echo "bad copy $$bad refused: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  else echo "FAIL: bad copy $$bad passed or failed for another reason ($$log)"; exit 1; fi; \
	done
