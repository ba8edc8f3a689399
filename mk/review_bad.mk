# a register file that refuses a coefficient write only while run is set. The
# control bench must refuse it in every seed, and its first failure must be the
# write made with run clear and busy set
CONTROL_BAD_BUSY_DIR  := $(CONTROL_BUILD)/bad_busy
CONTROL_BAD_BUSY_EDIT := tests/cases/control/coefficient_run_only.sed

.PHONY: unit-control-bad-busy

unit-control-bad-busy: $(CONTROL_BUILD)/taps4/wiq_pkg.sv $(CONTROL_BAD_BUSY_EDIT)
	@mkdir -p $(CONTROL_BAD_BUSY_DIR)
	sed -f $(CONTROL_BAD_BUSY_EDIT) rtl/wiq_regfile.sv > $(CONTROL_BAD_BUSY_DIR)/wiq_regfile.sv
	@edits=$$(diff rtl/wiq_regfile.sv $(CONTROL_BAD_BUSY_DIR)/wiq_regfile.sv | grep -c '^>' || true); \
	if [ $$edits -ne 1 ]; then echo "FAIL: the bad copy has $$edits edited lines, expected 1"; exit 1; fi
	@for seed in $(CONTROL_SEEDS); do \
	  log=$(CONTROL_BAD_BUSY_DIR)/seed$$seed.log; \
	  status=0; \
	  $(SIM_RUN) $(SIM_THREADS_FLAG) $(CONTROL_THREADS) $(SIM_TOP_FLAG) wiq_control_tb $(SIM_SEED_FLAG) $$seed \
	    $(CONTROL_BUILD)/taps4/wiq_pkg.sv rtl/wiq_reset_sync.sv rtl/wiq_axi_slave.sv $(CONTROL_BAD_BUSY_DIR)/wiq_regfile.sv \
	    $(CONTROL_BENCH) +seed=$$seed > $$log 2>&1 || status=$$?; \
	  first=$$(grep -m 1 'expected' $$log); \
	  if [ $$status -ne 0 ] && ! grep -q '^UNIT PASS' $$log \
	    && echo "$$first" | grep -q 'with run clear and busy set: response 0, expected SLVERR' \
	    && grep -q 'with run clear and busy set: reads' $$log; then \
	    echo "seed $$seed refused: $$(echo "$$first" | sed 's/^.*coefficient write/coefficient write/')"; \
	  else echo "FAIL: seed $$seed passed or failed for another reason ($$log)"; exit 1; fi; \
	done

# the patched control bench with a strobe inverted between the raise of a
# write request and its access edge, built as the patched testbench is built.
# The run must stop on the strobe assertion of the patched register file: no
# failure before the strobe is changed, no section of the bench after it, and
# no other assertion named
ECO_STROBE_BAD_DIR  := $(ECO_DIR)/strobe_bad
ECO_STROBE_BAD_EDIT := tests/cases/control/strobe_changed.sed
ECO_STROBE_BAD_MARK := strobes of the write to 03c changed

.PHONY: eco-unit-control-bad-strobes

eco-unit-control-bad-strobes: $(ECO_PACKAGES)/taps4/wiq_pkg.sv $(ECO_STROBE_BAD_EDIT)
	@mkdir -p $(ECO_STROBE_BAD_DIR)
	sed -f $(ECO_STROBE_BAD_EDIT) $(ECO_CONTROL_BENCH) > $(ECO_STROBE_BAD_DIR)/wiq_control_tb.sv
	@grep -q 'access_strobes_settled: assert property' $(ECO_SRC)/rtl/wiq_regfile.sv \
	  || { echo "FAIL: the patched register file has no strobe assertion"; exit 1; }
	@added=$$(diff $(ECO_CONTROL_BENCH) $(ECO_STROBE_BAD_DIR)/wiq_control_tb.sv | grep -c '^>' || true); \
	if [ $$added -ne 19 ]; then echo "FAIL: the bad bench has $$added added lines, expected 19"; exit 1; fi
	$(SIM_VERILATE) --binary --timing -j $(ECO_BENCH_THREADS) --top-module wiq_control_tb -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -Mdir $(ECO_STROBE_BAD_DIR)/obj -o wiq_control_tb \
	  $(ECO_PACKAGES)/taps4/wiq_pkg.sv $(ECO_CONTROL_RTL) $(ECO_SRC)/rtl/wiq_regfile.sv $(ECO_STROBE_BAD_DIR)/wiq_control_tb.sv \
	  > $(ECO_STROBE_BAD_DIR)/build.log 2>&1 || { tail -20 $(ECO_STROBE_BAD_DIR)/build.log; exit 1; }
	@log=$(ECO_STROBE_BAD_DIR)/run.log; status=0; \
	timeout 120 $(ECO_STROBE_BAD_DIR)/obj/wiq_control_tb +verilator+seed+1 +seed=1 > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'access_strobes_settled' $$log \
	  && ! grep -q 'UNIT PASS\|UNIT FAIL\|access_address_settled\|request_held' $$log \
	  && awk -v mark='$(ECO_STROBE_BAD_MARK)' ' \
	       index($$0, mark) { seen = 1; next } \
	       /^ *[0-9]+ [a-z ]+$$/ { if (seen) late = 1; next } \
	       /^seed [0-9]+$$/ { next } \
	       !seen { early = 1 } \
	       END { exit !(seen && !early && !late) }' $$log; then \
	  echo "stopped on the strobe assertion: $$(grep -m 1 '$(ECO_STROBE_BAD_MARK)' $$log | sed 's/^ *//')"; \
	else echo "FAIL: the bad bench did not stop on access_strobes_settled ($$log)"; exit 1; fi
