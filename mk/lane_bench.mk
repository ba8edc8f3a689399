LANE_BENCH_DIR := build/lane_bench
LANE_BENCH_THREADS ?= 1
LANE_BENCH_UNIT := tests/unit/datapath
LANE_BENCH_FILES := wiq_sync.sv wiq_reset_sync.sv wiq_lane_capture.sv wiq_lane_fifo.sv wiq_lane.sv

.PHONY: unit-lane unit-lane-bad

# the lane bench at its seeds, from a random start state, and against its bad copies
unit-lane: unit-datapath-lane unit-datapath-random-start unit-lane-bad

# bad copies of the lane: the capture marks overflows only, or the FIFO gives the mark of its newest word with
# the word at its read pointer, which is right only while the marked word is alone in the FIFO. The first must
# be refused after a frame error and never after an overflow, the second after an overflow
LANE_BAD := overflows_only mark_beside_fifo

LANE_BAD_FILE_overflows_only := wiq_lane_capture.sv
LANE_BAD_EDIT_overflows_only := -e 's/^\(  *end else if (\)dropped || misframed\() begin\)$$/\1dropped\2/'
LANE_BAD_REFUSAL_overflows_only := no mark on word [0-9]* after a frame error
LANE_BAD_NEVER_overflows_only := no mark on word [0-9]* after an overflow

LANE_BAD_FILE_mark_beside_fifo := wiq_lane_fifo.sv
LANE_BAD_EDIT_mark_beside_fifo := -e 's/^\(  assign read_data = \)memory_q\[read_pointer_q\[2:0\]\];$$/\1{memory_q[write_pointer_q[2:0] - 3'\''d1][32], memory_q[read_pointer_q[2:0]][31:0]};/'
LANE_BAD_REFUSAL_mark_beside_fifo := no mark on word [0-9]* after an overflow
LANE_BAD_NEVER_mark_beside_fifo := ^BENCH PASS

# bad copy $(1): one line of its file edited, then one run of the bench, which must print the refusal and never
# the other line
define lane_bad_copy
	@mkdir -p $(LANE_BENCH_DIR)/$(1)
	@for file in $(LANE_BENCH_FILES); do cp rtl/$$file $(LANE_BENCH_DIR)/$(1)/$$file; done
	sed $(LANE_BAD_EDIT_$(1)) rtl/$(LANE_BAD_FILE_$(1)) > $(LANE_BENCH_DIR)/$(1)/$(LANE_BAD_FILE_$(1))
	@edits=$$(diff rtl/$(LANE_BAD_FILE_$(1)) $(LANE_BENCH_DIR)/$(1)/$(LANE_BAD_FILE_$(1)) | grep -c '^>' || true); \
	if [ $$edits -ne 1 ]; then echo "FAIL: bad copy $(1) has $$edits edited lines, expected 1"; exit 1; fi
	@log=$(LANE_BENCH_DIR)/$(1)/run.log; \
	$(SIM_RUN) $(SIM_THREADS_FLAG) $(LANE_BENCH_THREADS) $(SIM_TOP_FLAG) lane_tb $(SIM_SEED_FLAG) 1 \
	  $(addprefix $(LANE_BENCH_DIR)/$(1)/,$(LANE_BENCH_FILES)) $(LANE_BENCH_UNIT)/lane_tb.sv > $$log 2>&1; \
	if grep -q '$(LANE_BAD_REFUSAL_$(1))' $$log && ! grep -q '$(LANE_BAD_NEVER_$(1))' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "bad copy $(1) refused in $$(grep -c '$(LANE_BAD_REFUSAL_$(1))' $$log) reads, first: $$(grep -m 1 '$(LANE_BAD_REFUSAL_$(1))' $$log | sed 's/^ *[0-9]* *//')"; \
	else echo "FAIL: bad copy $(1) passed or failed for another reason ($$log)"; exit 1; fi

endef

unit-lane-bad:
	$(foreach bad,$(LANE_BAD),$(call lane_bad_copy,$(bad)))
