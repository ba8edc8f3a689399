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

# bad copies of the sequencer: the mark term takes a marked sample of any antenna while the raw capture is
# open, leaves out the first raw sample, or is not in the discard at all, which is the revision 0x03 discard
# without its lock and event terms. The unit's own assertions are taken out of each, so that only the bench can
# refuse it, and each must be refused by its own check and by none of the others
SEQUENCER_BAD_ignores_antenna := -e 's/| (raw_take \& x_mark);/| (taking \& raw_open_q \& x_valid \& ~raw_count_q[11] \& x_mark);/'
SEQUENCER_BAD_not_on_first := -e 's/| (raw_take \& x_mark);/| (raw_take \& x_mark \& (raw_count_q != 12'\''d0));/'
SEQUENCER_BAD_no_mark_term := -e 's/<= lane_lost | lane_timed_out | (raw_take \& x_mark);/<= lane_lost | lane_timed_out;/'
SEQUENCER_BAD := ignores_antenna not_on_first no_mark_term

SEQUENCER_REFUSAL_ignores_antenna := ^BENCH FAIL antenna [0-3] marks on the other antennas in the raw window: lane discard in cycle
SEQUENCER_REFUSAL_not_on_first := ^BENCH FAIL antenna [0-3] mark on raw sample 0 (cycle [0-9]*): no lane discard
SEQUENCER_REFUSAL_no_mark_term := ^BENCH FAIL antenna [0-3] mark on raw sample 1024 (cycle [0-9]*): no lane discard

SEQUENCER_NEVER_ignores_antenna := ^BENCH FAIL antenna [0-3] mark on raw sample
SEQUENCER_NEVER_not_on_first := ^BENCH FAIL antenna [0-3] \(mark on raw sample [1-9]\|marks on the other\)
SEQUENCER_NEVER_no_mark_term := ^BENCH FAIL antenna [0-3] marks on the other antennas

# one run of bad copy $(1) with its assertions taken out
define sequencer_bad_run
	@copy=$(SEQUENCER_DIR)/$(1)/wiq_capture_sequencer.sv; \
	sed '/assert property/,/);/d' $$copy.edited > $$copy; \
	if grep -q "assert property" $$copy; then echo "FAIL: $$copy keeps an assertion"; exit 1; fi; \
	log=$(SEQUENCER_DIR)/$(1)/run.log; \
	$(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(UNIT_THREADS) $(SEQUENCER_RUN) \
	  $(UNIT_PACKAGES)/taps3/wiq_pkg.sv $$copy $(SEQUENCER_BENCH) > $$log 2>&1; \
	if grep -q '$(SEQUENCER_REFUSAL_$(1))' $$log && ! grep -q '$(SEQUENCER_NEVER_$(1))' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "bad copy $(1) refused in $$(grep -c '^BENCH FAIL' $$log) checks, first: $$(grep -m 1 '$(SEQUENCER_REFUSAL_$(1))' $$log)"; \
	else echo "FAIL: bad copy $(1) passed or failed for another reason ($$log)"; exit 1; fi

endef

unit-sequencer-bad: $(UNIT_PACKAGES)/taps3/wiq_pkg.sv
	$(foreach bad,$(SEQUENCER_BAD),$(call bad_copy,$(SEQUENCER_RTL),$(SEQUENCER_DIR)/$(bad)/wiq_capture_sequencer.sv,$(SEQUENCER_BAD_$(bad)),1))
	$(foreach bad,$(SEQUENCER_BAD),$(call sequencer_bad_run,$(bad)))
