PYTHON ?= python3
BENCH_DIR := build/bench
BENCH_TOP := wasaga_iqc_tb
BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.replace('+test=', '') for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_PERIOD_NS := 0.8889
.PHONY: bench bench-cases signoff-bench

bench-cases:
	$(PYTHON) model/gen_bench_cases.py --out tests/cases/bench

$(BENCH_DIR)/obj/$(BENCH_TOP): design.json $(BENCH_RTL) tb/$(BENCH_TOP).sv $(wildcard tb/models/*.sv)
	@mkdir -p $(BENCH_DIR)
	$(SIM_VERILATE) --binary --timing -j 3 --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_RTL) $(wildcard tb/models/*.sv) tb/$(BENCH_TOP).sv > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# a run passes when it prints BENCH PASS, no BENCH FAIL and no error, and exits cleanly
bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  timeout 300 $(BENCH_DIR)/obj/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    failed="$$failed $$run"; echo "FAIL $$run ($$log)"; \
	  else \
	    echo "pass $$run $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

signoff-bench:
	signoff run signoff/wasaga_iqc.toml --only lock,design,bench --out build/signoff/bench
