UNIT_DIR := build/units
UNIT_PACKAGES := $(UNIT_DIR)/packages
UNIT_THREADS ?= 2
UNIT_BUILD_THREADS := 3

# the package at another tap count, since TAPS is a package constant
$(UNIT_PACKAGES)/taps%/wiq_pkg.sv: rtl/wiq_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $< > $@
	@grep -q 'localparam int TAPS = $*;' $@

# one unit bench run; it passes only with a clean exit and $(3) as its last line
define unit_run
	status=0; \
	$(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(UNIT_THREADS) $(1) > $(2) 2>&1 || status=$$?; \
	echo "$$(basename $(2) .log): $$(grep -v '^- ' $(2) | tail -n 1)"; \
	if [ $$status -ne 0 ] || ! grep -v '^- ' $(2) | tail -n 1 | grep -q '^$(3)'; then echo "failed: $(2)"; exit 1; fi
endef

# a bad copy $(2) of file $(1), made by the sed expressions $(3), must change exactly $(4) lines
define bad_copy
	@mkdir -p $(dir $(2))
	sed $(3) $(1) > $(2).edited
	@edits=$$(diff $(1) $(2).edited | grep -c '^>' || true); \
	if [ $$edits -ne $(4) ]; then echo "FAIL: $(2) has $$edits edited lines, expected $(4)"; exit 1; fi

endef

.PHONY: unit-control-bad-clear

# bad copies of the register file: a write to EST_DISCARDS clears every field
# whatever its strobes, or a write to either statistic is refused as in
# revision 0x01
CONTROL_BAD_all_fields := -e 's/SEL_EST_DISCARDS\]}} \& req_wstrb;/SEL_EST_DISCARDS]}} \& {4{|req_wstrb}};/'
CONTROL_BAD_refused := -e 's/(select_d \& WRITE_REFUSED)/(select_d \& READ_ONLY)/'
CONTROL_BAD := all_fields refused

CONTROL_BAD_DIR := $(UNIT_DIR)/control

unit-control-bad-clear: $(UNIT_PACKAGES)/taps3/wiq_pkg.sv
	@mkdir -p $(CONTROL_BAD_DIR)
	$(foreach bad,$(CONTROL_BAD),$(call bad_copy,rtl/wiq_regfile.sv,$(CONTROL_BAD_DIR)/$(bad)/wiq_regfile.sv,$(CONTROL_BAD_$(bad)),1))
	@for bad in $(CONTROL_BAD); do \
	  log=$(CONTROL_BAD_DIR)/$$bad/run.log; \
	  $(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(UNIT_THREADS) $(SIM_TOP_FLAG) wiq_control_tb $(SIM_SEED_FLAG) 1 \
	    $(UNIT_PACKAGES)/taps3/wiq_pkg.sv rtl/wiq_reset_sync.sv rtl/wiq_axi_slave.sv $(CONTROL_BAD_DIR)/$$bad/wiq_regfile.sv.edited $(CONTROL_BENCH) +seed=1 \
	    > $$log 2>&1; \
	  if grep -q "clear pulses\|same-cycle clear\|write 03[8c]: response" $$log && ! grep -q "^UNIT PASS" $$log; then \
	    echo "bad copy $$bad refused: $$(grep -m 1 'clear pulses\|same-cycle clear\|write 03[8c]: response' $$log | sed 's/^.*:[0-9]*: *[0-9]* //')"; \
	  else echo "FAIL: bad copy $$bad passed or failed for another reason ($$log)"; exit 1; fi; \
	done


# the control bench with a strobe inverted between the raise of a write
# request and its access edge, built as the testbench is built. The run must
# stop on the strobe assertion of the register file: no failure before the
# strobe is changed, no section of the bench after it, and no other assertion
# named
STROBE_BAD_DIR  := $(UNIT_DIR)/strobe_bad
STROBE_BAD_EDIT := tests/cases/control/strobe_changed.sed
STROBE_BAD_MARK := strobes of the write to 03c changed

.PHONY: unit-control-bad-strobes

unit-control-bad-strobes: $(UNIT_PACKAGES)/taps4/wiq_pkg.sv $(STROBE_BAD_EDIT)
	@mkdir -p $(STROBE_BAD_DIR)
	sed -f $(STROBE_BAD_EDIT) $(CONTROL_BENCH) > $(STROBE_BAD_DIR)/wiq_control_tb.sv
	@grep -q 'access_strobes_settled: assert property' rtl/wiq_regfile.sv \
	  || { echo "FAIL: the register file has no strobe assertion"; exit 1; }
	@added=$$(diff $(CONTROL_BENCH) $(STROBE_BAD_DIR)/wiq_control_tb.sv | grep -c '^>' || true); \
	if [ $$added -ne 19 ]; then echo "FAIL: the bad bench has $$added added lines, expected 19"; exit 1; fi
	$(SIM_VERILATE) --binary --timing -j $(UNIT_BUILD_THREADS) --top-module wiq_control_tb -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -Mdir $(STROBE_BAD_DIR)/obj -o wiq_control_tb \
	  $(UNIT_PACKAGES)/taps4/wiq_pkg.sv $(CONTROL_RTL) $(STROBE_BAD_DIR)/wiq_control_tb.sv \
	  > $(STROBE_BAD_DIR)/build.log 2>&1 || { tail -20 $(STROBE_BAD_DIR)/build.log; exit 1; }
	@log=$(STROBE_BAD_DIR)/run.log; status=0; \
	timeout 120 $(STROBE_BAD_DIR)/obj/wiq_control_tb +verilator+seed+1 +seed=1 > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'access_strobes_settled' $$log \
	  && ! grep -q 'UNIT PASS\|UNIT FAIL\|access_address_settled\|request_held' $$log \
	  && awk -v mark='$(STROBE_BAD_MARK)' ' \
	       index($$0, mark) { seen = 1; next } \
	       /^ *[0-9]+ [a-z ]+$$/ { if (seen) late = 1; next } \
	       /^seed [0-9]+$$/ { next } \
	       !seen { early = 1 } \
	       END { exit !(seen && !early && !late) }' $$log; then \
	  echo "stopped on the strobe assertion: $$(grep -m 1 '$(STROBE_BAD_MARK)' $$log | sed 's/^ *//')"; \
	else echo "FAIL: the bad bench did not stop on access_strobes_settled ($$log)"; exit 1; fi

# estimation control bench, with the solver stand-in of the estimator unit bench
ESTIMATION_DIR := $(UNIT_DIR)/estimation_control
ESTIMATION_RTL := $(addprefix rtl/,wiq_clock_gate.sv wiq_sram.sv wiq_buffer.sv wiq_correlator_product.sv \
  wiq_correlator_lane.sv wiq_correlator.sv wiq_capture_sequencer.sv wiq_estimator.sv)
ESTIMATION_CONTROL := rtl/wiq_estimation_control.sv
ESTIMATION_BENCH = $(BENCH_MODELS) $(ESTIMATOR_UNIT)/estimator_bench_pkg.sv $(ESTIMATOR_UNIT)/wiq_solver_standin.sv \
  tests/unit/estimation_control/wiq_estimation_control_tb.sv
ESTIMATION_MODULES := wiq_estimation_control wiq_capture_sequencer wiq_correlator wiq_correlator_lane wiq_buffer

# bad copies of the estimation control: the clear wins over a count of its
# cycle, or the count wins and the clear is lost. The unit's own assertions are
# taken out of each, so that only the bench can refuse it
ESTIMATION_BAD_clear_wins := -e 's/<= 32.(commit_we_q);/<= 32'\''d0;/' -e 's/<= 8.([a-z_]*_event);/<= 8'\''d0;/'
ESTIMATION_BAD_count_wins := -e 's/if (clear_updates) begin/if (clear_updates \&\& !commit_we_q) begin/' \
  -e 's/if (clear_discards\[0\]) begin/if (clear_discards[0] \&\& !ctt_event) begin/' \
  -e 's/if (clear_discards\[1\]) begin/if (clear_discards[1] \&\& !tx_gap_event) begin/' \
  -e 's/if (clear_discards\[2\]) begin/if (clear_discards[2] \&\& !pivot_event) begin/' \
  -e 's/if (clear_discards\[3\]) begin/if (clear_discards[3] \&\& !lane_event) begin/'
ESTIMATION_BAD := clear_wins count_wins

.PHONY: unit-estimation-control

unit-estimation-control: $(UNIT_PACKAGES)/taps3/wiq_pkg.sv $(UNIT_PACKAGES)/taps6/wiq_pkg.sv
	@mkdir -p $(ESTIMATION_DIR)
	@set -e; \
	for taps in 3 6; do \
	  $(call unit_run,$(SIM_TOP_FLAG) wiq_estimation_control_tb $(UNIT_PACKAGES)/taps$$taps/wiq_pkg.sv $(ESTIMATION_RTL) $(ESTIMATION_CONTROL) $(ESTIMATION_BENCH),$(ESTIMATION_DIR)/taps$$taps.log,BENCH PASS); \
	done; \
	for seed in 1 2 3; do \
	  $(call unit_run,$(SIM_TOP_FLAG) wiq_estimation_control_tb $(SIM_SEED_FLAG) $$seed $(SIM_RANDOM_STATE_FLAG)$$seed $(foreach module,$(ESTIMATION_MODULES),$(SIM_STATE_MODULE_FLAG) $(module)) $(UNIT_PACKAGES)/taps3/wiq_pkg.sv $(ESTIMATION_RTL) $(ESTIMATION_CONTROL) $(ESTIMATION_BENCH),$(ESTIMATION_DIR)/random_start_seed$$seed.log,BENCH PASS); \
	done
	$(foreach bad,$(ESTIMATION_BAD),$(call bad_copy,$(ESTIMATION_CONTROL),$(ESTIMATION_DIR)/$(bad)/wiq_estimation_control.sv,$(ESTIMATION_BAD_$(bad)),5))
	@for bad in $(ESTIMATION_BAD); do \
	  copy=$(ESTIMATION_DIR)/$$bad/wiq_estimation_control.sv; \
	  sed '/assert property/,/);/d' $$copy.edited > $$copy; \
	  if grep -q "assert property" $$copy; then echo "FAIL: $$copy keeps an assertion"; exit 1; fi; \
	  log=$(ESTIMATION_DIR)/$$bad/run.log; \
	  $(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(UNIT_THREADS) $(SIM_TOP_FLAG) wiq_estimation_control_tb \
	    $(UNIT_PACKAGES)/taps3/wiq_pkg.sv $(ESTIMATION_RTL) $$copy $(ESTIMATION_BENCH) > $$log 2>&1; \
	  if grep -q "^BENCH FAIL clear with the count: .* expected 1 " $$log && ! grep -q "^BENCH PASS" $$log; then \
	    echo "bad copy $$bad refused: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  else echo "FAIL: bad copy $$bad passed or failed for another reason ($$log)"; exit 1; fi; \
	done
