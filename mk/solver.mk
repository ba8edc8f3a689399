SOLVER_BUILD := build/solver
SOLVER_TAPS := 3 4 5 6
SOLVER_RTL := rtl/wiq_float_pkg.sv rtl/wiq_float_norm.sv rtl/wiq_float_mul.sv rtl/wiq_float_add.sv \
              rtl/wiq_reciprocal.sv rtl/wiq_solver.sv
SOLVER_BENCH := tests/unit/solver/wiq_solver_tb.sv
SOLVER_UNITS := $(addprefix unit-solver-taps,$(SOLVER_TAPS))

.PHONY: unit-solver unit-solver-float lint-solver $(SOLVER_UNITS)

unit-solver: unit-solver-float $(SOLVER_UNITS)

# multiplier, adder and reciprocal alone, on cases worked out by hand
unit-solver-float: $(SOLVER_RTL) tests/unit/solver/wiq_float_units_tb.sv
	mkdir -p $(SOLVER_BUILD)/float
	cd $(SOLVER_BUILD)/float && { $(SIM_RUN) $(SIM_THREADS) \
	  $(addprefix $(CURDIR)/,$(filter-out rtl/wiq_solver.sv,$(SOLVER_RTL)) tests/unit/solver/wiq_float_units_tb.sv) \
	  > run.log 2>&1; status=$$?; cat run.log; test $$status -eq 0 && grep -q '^BENCH PASS' run.log; }

# the package is copied with its tap count changed, so the unit runs at every TAPS
$(SOLVER_BUILD)/taps%/wiq_pkg.sv: rtl/wiq_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $*;/' $< > $@
	grep -q 'localparam int TAPS = $*;' $@

$(SOLVER_UNITS): unit-solver-taps%: $(SOLVER_BUILD)/taps%/wiq_pkg.sv $(SOLVER_RTL) $(SOLVER_BENCH)
	cd $(SOLVER_BUILD)/taps$* && { $(SIM_RUN) $(SIM_THREADS) $(CURDIR)/$(SOLVER_BUILD)/taps$*/wiq_pkg.sv \
	  $(addprefix $(CURDIR)/,$(SOLVER_RTL) $(SOLVER_BENCH)) \
	  +cases=$(CURDIR)/tests/cases/solver/taps$*.txt > run.log 2>&1; status=$$?; cat run.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' run.log; }

# the shared package's unused constants are not the solver's
$(SOLVER_BUILD)/lint.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/wiq_pkg.sv"\n' > $@

lint-solver: $(SOLVER_BUILD)/lint.vlt $(foreach taps,$(SOLVER_TAPS),$(SOLVER_BUILD)/taps$(taps)/wiq_pkg.sv)
	for taps in $(SOLVER_TAPS); do \
	  verilator --lint-only -Wall --top-module wiq_solver $(SOLVER_BUILD)/lint.vlt \
	    $(SOLVER_BUILD)/taps$$taps/wiq_pkg.sv $(SOLVER_RTL) || exit 1; \
	done
