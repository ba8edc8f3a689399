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
