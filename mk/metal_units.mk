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
