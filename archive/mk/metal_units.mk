METAL_UNIT_DIR := $(METAL_DIR)/units
METAL_UNIT_PACKAGES := $(METAL_UNIT_DIR)/packages

# the package at another tap count, taken from the patched copy so that it keeps revision 0x03
$(METAL_UNIT_PACKAGES)/taps%/wiq_pkg.sv: $(METAL_SRC)/design.json
	@mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $(METAL_SRC)/rtl/wiq_pkg.sv > $@
	@grep -q 'localparam int TAPS = $*;' $@

.PHONY: metal-unit-sequencer metal-unit-sequencer-bad

# capture sequencer unit bench on the patched copy
METAL_SEQUENCER_DIR := $(METAL_UNIT_DIR)/capture_sequencer
METAL_SEQUENCER_RTL := $(METAL_SRC)/rtl/wiq_capture_sequencer.sv
METAL_SEQUENCER_BENCH := $(METAL_SRC)/tests/unit/capture_sequencer/wiq_capture_sequencer_tb.sv
METAL_SEQUENCER_RUN := $(SIM_TOP_FLAG) wiq_capture_sequencer_tb

metal-unit-sequencer: $(METAL_UNIT_PACKAGES)/taps3/wiq_pkg.sv $(METAL_UNIT_PACKAGES)/taps6/wiq_pkg.sv
	@mkdir -p $(METAL_SEQUENCER_DIR)
	@set -e; \
	for taps in 3 6; do \
	  $(call eco_unit_run,$(METAL_SEQUENCER_RUN) $(METAL_UNIT_PACKAGES)/taps$$taps/wiq_pkg.sv $(METAL_SEQUENCER_RTL) $(METAL_SEQUENCER_BENCH),$(METAL_SEQUENCER_DIR)/taps$$taps.log,BENCH PASS); \
	done; \
	for seed in 1 2; do \
	  $(call eco_unit_run,$(METAL_SEQUENCER_RUN) $(SIM_SEED_FLAG) $$seed $(SIM_RANDOM_STATE_FLAG)$$seed $(SIM_STATE_MODULE_FLAG) wiq_capture_sequencer $(METAL_UNIT_PACKAGES)/taps3/wiq_pkg.sv $(METAL_SEQUENCER_RTL) $(METAL_SEQUENCER_BENCH),$(METAL_SEQUENCER_DIR)/random_start_seed$$seed.log,BENCH PASS); \
	done

# bad copies of the sequencer: the fault term reads lane 0 whatever the antenna, leaves the frame-error events
# out, or is not in the discard at all, which is the release 1.2 function behind the new ports. Each must be
# refused by its own failure, on a fault of the lane under capture in the window's first cycle
METAL_SEQUENCER_BAD_ignores_antenna := -e 's/\(lane_overflow_event\|lane_frame_error_event\|lane_locked\)\[antenna\]/\1[0]/g'
METAL_SEQUENCER_BAD_no_frame_error := -e 's/lane_overflow_event\[antenna\] | lane_frame_error_event\[antenna\]/lane_overflow_event[antenna]/'
METAL_SEQUENCER_BAD_no_lane_fault := -e 's/<= lane_lost | lane_timed_out | lane_fault;/<= lane_lost | lane_timed_out;/'
METAL_SEQUENCER_BAD := ignores_antenna no_frame_error no_lane_fault

METAL_SEQUENCER_EDITS_ignores_antenna := 2
METAL_SEQUENCER_EDITS_no_frame_error := 1
METAL_SEQUENCER_EDITS_no_lane_fault := 1

METAL_SEQUENCER_REFUSAL_ignores_antenna := ^BENCH FAIL antenna [1-3] [a-z -]* on lane [1-3] at the window.s first cycle (cycle 1): no lane discard
METAL_SEQUENCER_REFUSAL_no_frame_error := ^BENCH FAIL antenna [0-3] frame-error event on lane [0-3] at the window.s first cycle (cycle 1): no lane discard
METAL_SEQUENCER_REFUSAL_no_lane_fault := ^BENCH FAIL antenna [0-3] \(overflow event\|lock low\) on lane [0-3] at the window.s first cycle (cycle 1): no lane discard

metal-unit-sequencer-bad: $(METAL_UNIT_PACKAGES)/taps3/wiq_pkg.sv
	$(foreach bad,$(METAL_SEQUENCER_BAD),$(call eco_bad_copy,$(METAL_SEQUENCER_RTL),$(METAL_SEQUENCER_DIR)/$(bad)/wiq_capture_sequencer.sv,$(METAL_SEQUENCER_BAD_$(bad)),$(METAL_SEQUENCER_EDITS_$(bad))))
	@$(foreach bad,$(METAL_SEQUENCER_BAD), \
	log=$(METAL_SEQUENCER_DIR)/$(bad)/run.log; \
	$(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(ECO_UNIT_THREADS) $(METAL_SEQUENCER_RUN) \
	  $(METAL_UNIT_PACKAGES)/taps3/wiq_pkg.sv $(METAL_SEQUENCER_DIR)/$(bad)/wiq_capture_sequencer.sv.edited $(METAL_SEQUENCER_BENCH) \
	  > $$log 2>&1; \
	if grep -q '$(METAL_SEQUENCER_REFUSAL_$(bad))' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "bad copy $(bad) refused in $$(grep -c '^BENCH FAIL' $$log) checks, first: $$(grep -m 1 '$(METAL_SEQUENCER_REFUSAL_$(bad))' $$log)"; \
	else echo "FAIL: bad copy $(bad) passed or failed for another reason ($$log)"; exit 1; fi;)

# both benches tie each lane's lock level to its ready, as the lane gives them, so a sequencer whose ready
# cause is left out still passes them and is refused by the sequencer bench alone
.PHONY: metal-unit-estimation-control metal-unit-estimator

# estimation control bench on the patched copy, with the solver stand-in of the estimator unit bench
METAL_ESTIMATION_DIR := $(METAL_UNIT_DIR)/estimation_control
METAL_ESTIMATION_RTL := $(addprefix $(METAL_SRC)/rtl/,wiq_clock_gate.sv wiq_sram.sv wiq_buffer.sv wiq_correlator_product.sv \
  wiq_correlator_lane.sv wiq_correlator.sv wiq_capture_sequencer.sv wiq_estimator.sv)
METAL_ESTIMATION_CONTROL := $(METAL_SRC)/rtl/wiq_estimation_control.sv
METAL_ESTIMATION_BENCH := $(addprefix $(METAL_SRC)/,$(BENCH_MODELS)) $(METAL_SRC)/tests/unit/estimator/estimator_bench_pkg.sv \
  $(METAL_SRC)/tests/unit/estimator/wiq_solver_standin.sv \
  $(METAL_SRC)/tests/unit/estimation_control/wiq_estimation_control_tb.sv

# the bad copies of release 1.2, made from the patched copy: the clear wins over a count of its cycle, or the
# count wins and the clear is lost. The unit's own assertions are taken out, so that only the bench can refuse it
metal-unit-estimation-control: $(METAL_UNIT_PACKAGES)/taps3/wiq_pkg.sv $(METAL_UNIT_PACKAGES)/taps6/wiq_pkg.sv
	@mkdir -p $(METAL_ESTIMATION_DIR)
	@set -e; \
	for taps in 3 6; do \
	  $(call eco_unit_run,$(SIM_TOP_FLAG) wiq_estimation_control_tb $(METAL_UNIT_PACKAGES)/taps$$taps/wiq_pkg.sv $(METAL_ESTIMATION_RTL) $(METAL_ESTIMATION_CONTROL) $(METAL_ESTIMATION_BENCH),$(METAL_ESTIMATION_DIR)/taps$$taps.log,BENCH PASS); \
	done; \
	for seed in 1 2 3; do \
	  $(call eco_unit_run,$(SIM_TOP_FLAG) wiq_estimation_control_tb $(SIM_SEED_FLAG) $$seed $(SIM_RANDOM_STATE_FLAG)$$seed $(foreach module,$(ECO_ESTIMATION_MODULES),$(SIM_STATE_MODULE_FLAG) $(module)) $(METAL_UNIT_PACKAGES)/taps3/wiq_pkg.sv $(METAL_ESTIMATION_RTL) $(METAL_ESTIMATION_CONTROL) $(METAL_ESTIMATION_BENCH),$(METAL_ESTIMATION_DIR)/random_start_seed$$seed.log,BENCH PASS); \
	done
	$(foreach bad,$(ECO_ESTIMATION_BAD),$(call eco_bad_copy,$(METAL_ESTIMATION_CONTROL),$(METAL_ESTIMATION_DIR)/$(bad)/wiq_estimation_control.sv,$(ECO_ESTIMATION_BAD_$(bad)),5))
	@for bad in $(ECO_ESTIMATION_BAD); do \
	  copy=$(METAL_ESTIMATION_DIR)/$$bad/wiq_estimation_control.sv; \
	  sed '/assert property/,/);/d' $$copy.edited > $$copy; \
	  if grep -q "assert property" $$copy; then echo "FAIL: $$copy keeps an assertion"; exit 1; fi; \
	  log=$(METAL_ESTIMATION_DIR)/$$bad/run.log; \
	  $(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(ECO_UNIT_THREADS) $(SIM_TOP_FLAG) wiq_estimation_control_tb \
	    $(METAL_UNIT_PACKAGES)/taps3/wiq_pkg.sv $(METAL_ESTIMATION_RTL) $$copy $(METAL_ESTIMATION_BENCH) > $$log 2>&1; \
	  if grep -q "^BENCH FAIL clear with the count: .* expected 1 " $$log && ! grep -q "^BENCH PASS" $$log; then \
	    echo "bad copy $$bad refused: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  else echo "FAIL: bad copy $$bad passed or failed for another reason ($$log)"; exit 1; fi; \
	done

# the estimator's loop bench on the patched units, with the runs of unit-estimator-loop. The package comes
# from the patched copy rather than from rtl/, so that the bench sees revision 0x03 whole
METAL_ESTIMATOR_DIR := $(METAL_UNIT_DIR)/estimator
METAL_ESTIMATOR_UNIT := $(METAL_SRC)/tests/unit/estimator
METAL_ESTIMATOR_BENCH := $(addprefix $(METAL_SRC)/,$(ESTIMATOR_RTL)) $(addprefix $(METAL_SRC)/,$(BENCH_MODELS)) \
  $(METAL_ESTIMATOR_UNIT)/estimator_bench_pkg.sv $(METAL_ESTIMATOR_UNIT)/wiq_solver_standin.sv $(METAL_ESTIMATOR_UNIT)/tb_estimator.sv

metal-unit-estimator: $(METAL_UNIT_PACKAGES)/taps4/wiq_pkg.sv $(METAL_UNIT_PACKAGES)/taps6/wiq_pkg.sv
	@mkdir -p $(METAL_ESTIMATOR_DIR)
	@set -e; \
	for taps in 4 6; do \
	  for test in $(ESTIMATOR_TESTS); do \
	    $(call estimator_run,$(METAL_UNIT_PACKAGES)/taps$$taps/wiq_pkg.sv $(METAL_ESTIMATOR_BENCH) $(SIM_TOP_FLAG) tb_estimator +test=$$test,$(METAL_ESTIMATOR_DIR)/taps$${taps}_$$test.log); \
	  done; \
	done
