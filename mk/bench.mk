PYTHON ?= python3
BENCH_DIR := build/bench
BENCH_TOP := wasaga_iqc_tb
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace('+test=', '') for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_PERIOD_NS := 0.8889
BENCH_MODELS := $(wildcard tb/models/*.sv)
.PHONY: bench bench-cases signoff-bench

bench-cases:
	$(PYTHON) model/gen_bench_cases.py --out tests/cases/bench

# build a bench binary into folder $(1) from the rtl list $(2)
define bench_build
	@mkdir -p $(1)
	$(SIM_VERILATE) --binary --timing -j 3 --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Mdir $(1)/obj -o $(BENCH_TOP) \
	  $(2) $(BENCH_MODELS) tb/$(BENCH_TOP).sv > $(1)/build.log 2>&1 \
	  || (tail -20 $(1)/build.log; exit 1)
endef

# a run passes when it prints BENCH PASS, no BENCH FAIL and no error, and exits cleanly
define bench_runs
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(1)/$$run.log; \
	  timeout 300 $(1)/obj/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    failed="$$failed $$run"; echo "FAIL $$run ($$log)"; \
	  else \
	    echo "pass $$run $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi
endef

$(BENCH_DIR)/obj/$(BENCH_TOP): design.json $(BENCH_RTL) tb/$(BENCH_TOP).sv $(BENCH_MODELS)
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL))

bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_DIR))

# the same bench at another accepted tap count, from a copy of the package;
# the bench takes the tap count from the ID register and reads its own vectors
BENCH_TAPS_COUNTS := 4 5 6
.PHONY: $(addprefix bench-taps,$(BENCH_TAPS_COUNTS))
.PRECIOUS: $(BENCH_DIR)/taps%/wiq_pkg.sv

$(BENCH_DIR)/taps%/wiq_pkg.sv: rtl/wiq_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'localparam int TAPS = $*;' $@

$(BENCH_DIR)/taps%/obj/$(BENCH_TOP): $(BENCH_DIR)/taps%/wiq_pkg.sv design.json $(BENCH_RTL) tb/$(BENCH_TOP).sv $(BENCH_MODELS)
	$(call bench_build,$(BENCH_DIR)/taps$*,$(BENCH_DIR)/taps$*/wiq_pkg.sv $(filter-out rtl/wiq_pkg.sv,$(BENCH_RTL)))

$(addprefix bench-taps,$(BENCH_TAPS_COUNTS)): bench-taps%: $(BENCH_DIR)/taps%/obj/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_DIR)/taps$*)

signoff-bench:
	signoff run signoff/wasaga_iqc.toml --only lock,design,bench --out build/signoff/bench

# the same runs in the four-state simulator, where the SRAM model's unknown
# read data must reach no output or status register
BENCH_FOUR_STATE_DIR := $(BENCH_DIR)/four_state
.PHONY: bench-four-state

bench-four-state: design.json $(BENCH_RTL) tb/$(BENCH_TOP).sv $(BENCH_MODELS)
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_FOUR_STATE_DIR)/$$run.log; \
	  timeout 1200 $(SIM_RUN) $(SIM_THREADS) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(BENCH_RTL) $(BENCH_MODELS) tb/$(BENCH_TOP).sv \
	    $(SIM_TOP_FLAG) $(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    failed="$$failed $$run"; echo "FAIL $$run ($$log)"; \
	  else \
	    echo "pass $$run $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "four-state bench failed:$$failed"; exit 1; fi

# a copy whose first terms take the unread word as z must fail the workload run
BENCH_FOUR_STATE_BAD := tests/cases/bench_four_state/z_not_cleared.sed
.PHONY: bench-four-state-bad

bench-four-state-bad: $(BENCH_FOUR_STATE_BAD) design.json $(BENCH_RTL) tb/$(BENCH_TOP).sv $(BENCH_MODELS)
	@rm -rf $(BENCH_FOUR_STATE_DIR)_bad && mkdir -p $(BENCH_FOUR_STATE_DIR)_bad/rtl
	@for file in $(BENCH_RTL); do sed -f $(BENCH_FOUR_STATE_BAD) $$file > $(BENCH_FOUR_STATE_DIR)_bad/$$file; done
	@cat $(addprefix $(BENCH_FOUR_STATE_DIR)_bad/,$(BENCH_RTL)) > $(BENCH_FOUR_STATE_DIR)_bad/edited.sv
	@test $$(cat $(BENCH_RTL) | diff - $(BENCH_FOUR_STATE_DIR)_bad/edited.sv | grep -c '^>') -eq 2 \
	  || { echo "FAIL: the edit did not apply to exactly two lines"; exit 1; }
	@log=$(BENCH_FOUR_STATE_DIR)_bad/workload.log; \
	timeout 1200 $(SIM_RUN) $(SIM_THREADS) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(addprefix $(BENCH_FOUR_STATE_DIR)_bad/,$(BENCH_RTL)) \
	  $(BENCH_MODELS) tb/$(BENCH_TOP).sv $(SIM_TOP_FLAG) $(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q "^BENCH FAIL .*COEF" $$log; then echo "bad copy refused as expected: $$(grep -c '^BENCH FAIL' $$log) failures"; \
	else echo "FAIL: the bad copy passed or failed for another reason ($$log)"; exit 1; fi
