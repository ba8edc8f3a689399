ESTIMATOR_BUILD := build/estimator
ESTIMATOR_TAPS := 3 4 5 6
ESTIMATOR_TESTS := capture discards iteration reset
ESTIMATOR_THREADS ?= 2

ESTIMATOR_RTL := \
  rtl/wiq_clock_gate.sv \
  rtl/wiq_sram.sv \
  rtl/wiq_buffer.sv \
  rtl/wiq_correlator_product.sv \
  rtl/wiq_correlator_lane.sv \
  rtl/wiq_correlator.sv \
  rtl/wiq_capture_sequencer.sv \
  rtl/wiq_estimation_control.sv \
  rtl/wiq_estimator.sv

ESTIMATOR_UNIT := tests/unit/estimator
ESTIMATOR_CASES ?= tests/cases/correlate

.PHONY: unit-estimator unit-estimator-correlator unit-estimator-loop unit-estimator-solver unit-estimator-verilator lint-estimator

unit-estimator: unit-estimator-correlator unit-estimator-loop unit-estimator-solver

# the package is copied with another tap count, since TAPS is a package constant
$(ESTIMATOR_BUILD)/taps%/wiq_pkg.sv: rtl/wiq_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'localparam int TAPS = $*;' $@

# a run passes only with a clean exit and BENCH PASS as its last line
define estimator_run
	status=0; \
	$(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(ESTIMATOR_THREADS) $(1) > $(2) 2>&1 || status=$$?; \
	tail -n 1 $(2); \
	if [ $$status -ne 0 ] || ! tail -n 1 $(2) | grep -q '^BENCH PASS'; then echo "failed: $(2)"; exit 1; fi
endef

unit-estimator-correlator: $(foreach taps,$(ESTIMATOR_TAPS),$(ESTIMATOR_BUILD)/taps$(taps)/wiq_pkg.sv)
	@set -e; \
	cases=0; \
	for taps in $(ESTIMATOR_TAPS); do \
	  for vectors in $(ESTIMATOR_CASES)/taps$${taps}_*.txt; do \
	    if [ ! -f $$vectors ]; then echo "no vectors for $$taps taps"; exit 1; fi; \
	    log=$(ESTIMATOR_BUILD)/taps$$taps/correlator_$$(basename $$vectors .txt).log; \
	    $(call estimator_run,$(ESTIMATOR_BUILD)/taps$$taps/wiq_pkg.sv rtl/wiq_correlator_product.sv rtl/wiq_correlator_lane.sv rtl/wiq_correlator.sv $(ESTIMATOR_UNIT)/tb_correlator.sv $(SIM_TOP_FLAG) tb_correlator +case=$$vectors,$$log); \
	    cases=$$((cases + 1)); \
	  done; \
	  for vectors in negative extremes; do \
	    log=$(ESTIMATOR_BUILD)/taps$$taps/correlator_$$vectors.log; \
	    $(call estimator_run,$(ESTIMATOR_BUILD)/taps$$taps/wiq_pkg.sv rtl/wiq_correlator_product.sv rtl/wiq_correlator_lane.sv rtl/wiq_correlator.sv $(ESTIMATOR_UNIT)/tb_correlator.sv $(SIM_TOP_FLAG) tb_correlator +case=$$vectors,$$log); \
	  done; \
	done; \
	if [ $$cases -lt 4 ]; then echo "only $$cases vector files"; exit 1; fi

unit-estimator-loop: $(ESTIMATOR_BUILD)/taps4/wiq_pkg.sv $(ESTIMATOR_BUILD)/taps6/wiq_pkg.sv
	@set -e; \
	for taps in 4 6; do \
	  for test in $(ESTIMATOR_TESTS); do \
	    log=$(ESTIMATOR_BUILD)/taps$$taps/loop_$$test.log; \
	    $(call estimator_run,$(ESTIMATOR_BUILD)/taps$$taps/wiq_pkg.sv $(ESTIMATOR_RTL) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv $(ESTIMATOR_UNIT)/estimator_bench_pkg.sv $(ESTIMATOR_UNIT)/wiq_solver_standin.sv $(ESTIMATOR_UNIT)/tb_estimator.sv $(SIM_TOP_FLAG) tb_estimator +test=$$test,$$log); \
	  done; \
	done

# the loop around the solver itself, at the planned and the largest tap count
ESTIMATOR_SOLVER := rtl/wiq_float_pkg.sv $(filter-out rtl/wiq_float_pkg.sv,$(wildcard rtl/wiq_float_*.sv)) rtl/wiq_reciprocal.sv rtl/wiq_solver.sv

unit-estimator-solver: $(ESTIMATOR_BUILD)/taps4/wiq_pkg.sv $(ESTIMATOR_BUILD)/taps6/wiq_pkg.sv
	@set -e; \
	for taps in 4 6; do \
	  log=$(ESTIMATOR_BUILD)/taps$$taps/loop_solver.log; \
	  $(call estimator_run,$(ESTIMATOR_BUILD)/taps$$taps/wiq_pkg.sv $(ESTIMATOR_SOLVER) $(ESTIMATOR_RTL) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv $(ESTIMATOR_UNIT)/estimator_bench_pkg.sv $(ESTIMATOR_UNIT)/tb_estimator.sv $(SIM_TOP_FLAG) tb_estimator +test=solver +real_solver,$$log); \
	  grep '^FIGURE update_cycles' $$log; \
	done

# the loop bench again in Verilator, which runs the top-level bench at sign-off
ESTIMATOR_VERILATOR := $(ESTIMATOR_BUILD)/verilator

unit-estimator-verilator: $(ESTIMATOR_BUILD)/taps4/wiq_pkg.sv
	@mkdir -p $(ESTIMATOR_VERILATOR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(ESTIMATOR_THREADS) --top-module tb_estimator -Mdir $(ESTIMATOR_VERILATOR) \
	  $(ESTIMATOR_BUILD)/taps4/wiq_pkg.sv $(ESTIMATOR_RTL) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv \
	  $(ESTIMATOR_UNIT)/estimator_bench_pkg.sv $(ESTIMATOR_UNIT)/wiq_solver_standin.sv $(ESTIMATOR_UNIT)/tb_estimator.sv > $(ESTIMATOR_VERILATOR)/build.log 2>&1
	@set -e; \
	for test in $(ESTIMATOR_TESTS); do \
	  log=$(ESTIMATOR_VERILATOR)/loop_$$test.log; \
	  $(ESTIMATOR_VERILATOR)/Vtb_estimator +test=$$test > $$log 2>&1 || true; \
	  grep '^BENCH' $$log; \
	  if ! grep -q '^BENCH PASS' $$log || grep -q '%Error\|BENCH FAIL' $$log; then echo "failed: $$log"; exit 1; fi; \
	done

# warnings are counted in this unit's own files only, since other units are
# linted by their owners
ESTIMATOR_OWN := estimator|correlator_product|estimation_control|capture_sequencer|buffer|correlator|correlator_lane

ESTIMATOR_PACKAGES := rtl/wiq_pkg.sv $(filter-out rtl/wiq_pkg.sv,$(wildcard rtl/*_pkg.sv))
ESTIMATOR_LINT_FILES := $(ESTIMATOR_PACKAGES) $(filter-out $(ESTIMATOR_PACKAGES),$(wildcard rtl/*.sv))

lint-estimator:
	@mkdir -p $(ESTIMATOR_BUILD)
	@log=$(ESTIMATOR_BUILD)/lint.log; \
	verilator --lint-only -Wall --top-module wasaga_iqc $(ESTIMATOR_LINT_FILES) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && ! grep -q '^%Error: Exiting due to [0-9]* warning' $$log; then cat $$log; exit 1; fi; \
	if grep -E '^%(Warning|Error)-[A-Z]+: rtl/wiq_($(ESTIMATOR_OWN))\.sv' $$log; then exit 1; fi; \
	echo "lint clean in the estimator units ($$(grep -c '^%Warning' $$log) warnings elsewhere)"
