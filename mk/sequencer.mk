.PHONY: unit-sequencer unit-sequencer-bad

# capture sequencer unit bench
SEQUENCER_DIR := $(UNIT_DIR)/capture_sequencer
SEQUENCER_RTL := rtl/wiq_capture_sequencer.sv
SEQUENCER_BENCH := tests/unit/capture_sequencer/wiq_capture_sequencer_tb.sv
SEQUENCER_RUN := $(SIM_TOP_FLAG) wiq_capture_sequencer_tb

unit-sequencer: $(UNIT_PACKAGES)/taps3/wiq_pkg.sv $(UNIT_PACKAGES)/taps6/wiq_pkg.sv
	@mkdir -p $(SEQUENCER_DIR)
	@set -e; \
	for taps in 3 6; do \
	  $(call unit_run,$(SEQUENCER_RUN) $(UNIT_PACKAGES)/taps$$taps/wiq_pkg.sv $(SEQUENCER_RTL) $(SEQUENCER_BENCH),$(SEQUENCER_DIR)/taps$$taps.log,BENCH PASS); \
	done; \
	for seed in 1 2; do \
	  $(call unit_run,$(SEQUENCER_RUN) $(SIM_SEED_FLAG) $$seed $(SIM_RANDOM_STATE_FLAG)$$seed $(SIM_STATE_MODULE_FLAG) wiq_capture_sequencer $(UNIT_PACKAGES)/taps3/wiq_pkg.sv $(SEQUENCER_RTL) $(SEQUENCER_BENCH),$(SEQUENCER_DIR)/random_start_seed$$seed.log,BENCH PASS); \
	done

# bad copies of the sequencer: the fault term reads lane 0 whatever the antenna, leaves the frame-error events
# out, or is not in the discard at all, which is the revision 0x02 function behind the new ports. Each must be
# refused by its own failure, on a fault of the lane under capture in the window's first cycle
SEQUENCER_BAD_ignores_antenna := -e 's/\(lane_overflow_event\|lane_frame_error_event\|lane_locked\)\[antenna\]/\1[0]/g'
SEQUENCER_BAD_no_frame_error := -e 's/lane_overflow_event\[antenna\] | lane_frame_error_event\[antenna\]/lane_overflow_event[antenna]/'
SEQUENCER_BAD_no_lane_fault := -e 's/<= lane_lost | lane_timed_out | lane_fault;/<= lane_lost | lane_timed_out;/'
SEQUENCER_BAD := ignores_antenna no_frame_error no_lane_fault

SEQUENCER_EDITS_ignores_antenna := 2
SEQUENCER_EDITS_no_frame_error := 1
SEQUENCER_EDITS_no_lane_fault := 1

SEQUENCER_REFUSAL_ignores_antenna := ^BENCH FAIL antenna [1-3] [a-z -]* on lane [1-3] at the window.s first cycle (cycle 1): no lane discard
SEQUENCER_REFUSAL_no_frame_error := ^BENCH FAIL antenna [0-3] frame-error event on lane [0-3] at the window.s first cycle (cycle 1): no lane discard
SEQUENCER_REFUSAL_no_lane_fault := ^BENCH FAIL antenna [0-3] \(overflow event\|lock low\) on lane [0-3] at the window.s first cycle (cycle 1): no lane discard

unit-sequencer-bad: $(UNIT_PACKAGES)/taps3/wiq_pkg.sv
	$(foreach bad,$(SEQUENCER_BAD),$(call bad_copy,$(SEQUENCER_RTL),$(SEQUENCER_DIR)/$(bad)/wiq_capture_sequencer.sv,$(SEQUENCER_BAD_$(bad)),$(SEQUENCER_EDITS_$(bad))))
	@$(foreach bad,$(SEQUENCER_BAD), \
	log=$(SEQUENCER_DIR)/$(bad)/run.log; \
	$(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(UNIT_THREADS) $(SEQUENCER_RUN) \
	  $(UNIT_PACKAGES)/taps3/wiq_pkg.sv $(SEQUENCER_DIR)/$(bad)/wiq_capture_sequencer.sv.edited $(SEQUENCER_BENCH) \
	  > $$log 2>&1; \
	if grep -q '$(SEQUENCER_REFUSAL_$(bad))' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "bad copy $(bad) refused in $$(grep -c '^BENCH FAIL' $$log) checks, first: $$(grep -m 1 '$(SEQUENCER_REFUSAL_$(bad))' $$log)"; \
	else echo "FAIL: bad copy $(bad) passed or failed for another reason ($$log)"; exit 1; fi;)
