VERIFY_DIR := build/verify
VERIFY_THREADS := 3

.PHONY: verify-bench verify-coverage verify-mutants

# the bench as sign-off builds it, with random start values, each run timed
$(VERIFY_DIR)/obj/$(BENCH_TOP): design.json $(BENCH_RTL) tb/$(BENCH_TOP).sv $(wildcard tb/models/*.sv)
	@mkdir -p $(VERIFY_DIR)
	$(SIM_VERILATE) --binary --timing -j $(VERIFY_THREADS) --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -Mdir $(VERIFY_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_RTL) $(wildcard tb/models/*.sv) tb/$(BENCH_TOP).sv > $(VERIFY_DIR)/build.log 2>&1 \
	  || (tail -20 $(VERIFY_DIR)/build.log; exit 1)

verify-bench: $(VERIFY_DIR)/obj/$(BENCH_TOP)
	@failed=""; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(VERIFY_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 120 $(VERIFY_DIR)/obj/$(BENCH_TOP) +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	  if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    failed="$$failed $$run"; echo "FAIL $$run $$took ms ($$log)"; \
	  else \
	    echo "pass $$run $$took ms"; \
	  fi; \
	done; \
	echo "runs took $$total ms"; \
	test -z "$$failed"

verify-coverage:
	signoff run signoff/wasaga_iqc.toml --only lock,design,bench,coverage -j $(VERIFY_THREADS) --out build/signoff/coverage

verify-mutants:
	signoff run signoff/wasaga_iqc.toml --only lock,design,bench,mutants -j $(VERIFY_THREADS) --out build/signoff/mutants
