ASSERT_BAD_DIR := build/assertions_bad
ASSERT_BAD_CASES := no_mark write_full

# each copy breaks the line that one assertion of the gap mark guards, and a
# bench run must stop on that assertion
ASSERT_BAD_FILE_no_mark := rtl/wiq_capture_sequencer.sv
ASSERT_BAD_EDIT_no_mark := s/lane_timed_out | (raw_take & x_mark);/lane_timed_out;/
ASSERT_BAD_RUN_no_mark := lane_fault
ASSERT_BAD_NAME_no_mark := marked_sample_discards

ASSERT_BAD_FILE_write_full := rtl/wiq_lane_capture.sv
ASSERT_BAD_EDIT_write_full := s/assign write = finish \&\& locked_q \&\& !full;/assign write = finish \&\& locked_q;/
ASSERT_BAD_RUN_write_full := pre_arm
ASSERT_BAD_NAME_write_full := write_apart_from_loss

.PHONY: assertions-bad $(addprefix assertions-bad-,$(ASSERT_BAD_CASES))

assertions-bad: $(addprefix assertions-bad-,$(ASSERT_BAD_CASES))

$(addprefix assertions-bad-,$(ASSERT_BAD_CASES)): assertions-bad-%: $(BENCH_RTL) tb/$(BENCH_TOP).sv $(BENCH_MODELS)
	@rm -rf $(ASSERT_BAD_DIR)/$* && mkdir -p $(ASSERT_BAD_DIR)/$*/rtl
	@cp $(BENCH_RTL) $(ASSERT_BAD_DIR)/$*/rtl/
	@sed -i '$(ASSERT_BAD_EDIT_$*)' $(ASSERT_BAD_DIR)/$*/$(ASSERT_BAD_FILE_$*)
	@test $$(diff $(ASSERT_BAD_FILE_$*) $(ASSERT_BAD_DIR)/$*/$(ASSERT_BAD_FILE_$*) | grep -c '^>') -eq 1 \
	  || { echo "FAIL: the edit $* did not apply to exactly one line"; exit 1; }
	$(call bench_build,$(ASSERT_BAD_DIR)/$*,$(addprefix $(ASSERT_BAD_DIR)/$*/,$(BENCH_RTL)))
	@log=$(ASSERT_BAD_DIR)/$*/$(ASSERT_BAD_RUN_$*).log; \
	timeout 300 $(ASSERT_BAD_DIR)/$*/obj/$(BENCH_TOP) +test=$(ASSERT_BAD_RUN_$*) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q "Assertion failed in .*\.$(ASSERT_BAD_NAME_$*):" $$log; then \
	  echo "copy $* stopped by $(ASSERT_BAD_NAME_$*), as expected"; \
	else echo "FAIL: $(ASSERT_BAD_NAME_$*) did not stop the copy $* ($$log)"; exit 1; fi
