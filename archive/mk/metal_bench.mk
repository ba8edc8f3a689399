METAL_BENCH_DIR := $(METAL_DIR)/bench

METAL_BENCH_TB := $(METAL_SRC)/tb/$(BENCH_TOP).sv

# every run of the patched copy's list, the runs of the fix included
METAL_BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace('+test=', '') for a in json.load(open('$(METAL_SRC)/design.json'))['bench']['plusargs']))")

.PHONY: metal-bench metal-bench-base

# the patched bench built as the sign-off command builds it, into folder $(1) from the rtl list $(2)
define metal_bench_build
	@mkdir -p $(1)
	$(SIM_VERILATE) --binary --timing -j $(ECO_BENCH_THREADS) --top-module $(BENCH_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -Mdir $(1)/obj -o $(BENCH_TOP) \
	  $(2) $(addprefix $(METAL_SRC)/,$(BENCH_MODELS)) $(METAL_BENCH_TB) > $(1)/build.log 2>&1 \
	  || (tail -20 $(1)/build.log; exit 1)
endef

# every run of the patched copy's list in folder $(1), timed, judged as the release 1.2 bench judges them
define metal_bench_runs
	@rm -f $(1)/verdicts; total=0; \
	for run in $(METAL_BENCH_RUNS); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout 300 $(1)/obj/$(BENCH_TOP) +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    echo "$$run fail" >> $(1)/verdicts; echo "FAIL $$run $$took ms ($$log)"; \
	  else \
	    echo "$$run pass" >> $(1)/verdicts; echo "pass $$run $$took ms"; \
	  fi; \
	done; \
	echo "runs took $$total ms"
endef

$(METAL_BENCH_DIR)/patched/obj/$(BENCH_TOP): $(METAL_SRC)/design.json
	$(call metal_bench_build,$(METAL_BENCH_DIR)/patched,$(metal_rtl))

metal-bench: $(METAL_BENCH_DIR)/patched/obj/$(BENCH_TOP)
	$(call metal_bench_runs,$(METAL_BENCH_DIR)/patched)
	@grep "^pre_arm bound" $(METAL_BENCH_DIR)/patched/pre_arm.log
	@! grep -q " fail$$" $(METAL_BENCH_DIR)/patched/verdicts

# the release 1.2 rtl must be refused in every run on the revision, in the lane fault run on its discards, and
# in the run of faults before an arm on the blocks that it misses
$(METAL_BENCH_DIR)/base/obj/$(BENCH_TOP): $(METAL_SRC)/design.json $(ECO_SRC)/design.json
	$(call metal_bench_build,$(METAL_BENCH_DIR)/base,$(addprefix $(ECO_SRC)/,$(BENCH_RTL)))

metal-bench-base: $(METAL_BENCH_DIR)/base/obj/$(BENCH_TOP)
	$(call metal_bench_runs,$(METAL_BENCH_DIR)/base)
	@missed=""; \
	for run in $(METAL_BENCH_RUNS); do \
	  log=$(METAL_BENCH_DIR)/base/$$run.log; \
	  grep -q "^BENCH FAIL ID revision" $$log || missed="$$missed $$run:revision"; \
	  if [ $$run = lane_fault ]; then \
	    failures=$$(grep -c "^BENCH FAIL block [0-9]* lane fault discard" $$log); \
	    [ $$failures -gt 0 ] || missed="$$missed $$run:discards"; \
	    echo "$$run refused on the revision and in $$failures discard checks, first:"; \
	    grep -m 1 "^BENCH FAIL block [0-9]* lane fault discard" $$log | sed 's/^/  /'; \
	  elif [ $$run = pre_arm ]; then \
	    failures=$$(grep -c "^BENCH FAIL pre_arm .* outside the listed" $$log); \
	    [ $$failures -gt 0 ] || missed="$$missed $$run:misses"; \
	    echo "$$run refused on the revision and on $$failures missed blocks, first:"; \
	    grep -m 1 "^BENCH FAIL pre_arm .* outside the listed" $$log | sed 's/^/  /'; \
	  else \
	    echo "$$run refused: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "FAIL: the release 1.2 rtl passed these checks:$$missed"; exit 1; fi; \
	echo "the release 1.2 rtl is refused in every run"
