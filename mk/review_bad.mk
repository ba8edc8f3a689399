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
