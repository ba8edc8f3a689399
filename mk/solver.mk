SOLVER_BUILD := build/solver
SOLVER_TAPS := 3 4 5 6
SOLVER_FLOAT_RTL := rtl/wiq_float_pkg.sv rtl/wiq_float_norm.sv rtl/wiq_float_mul.sv rtl/wiq_float_add.sv \
                    rtl/wiq_reciprocal.sv
SOLVER_RTL := $(SOLVER_FLOAT_RTL) rtl/wiq_solver.sv rtl/wiq_sram.sv rtl/wiq_buffer.sv tb/models/fakeram_256x64.sv
SOLVER_BENCH := tests/unit/solver/wiq_solver_tb.sv
SOLVER_FLOAT_BENCH := tests/unit/solver/wiq_float_units_tb.sv
SOLVER_UNITS := $(addprefix unit-solver-taps,$(SOLVER_TAPS))

.PHONY: unit-solver unit-solver-float lint-solver $(SOLVER_UNITS)

unit-solver: unit-solver-float $(SOLVER_UNITS)

# multiplier, adder and reciprocal alone, on cases worked out by hand
unit-solver-float: $(SOLVER_FLOAT_RTL) $(SOLVER_FLOAT_BENCH)
	mkdir -p $(SOLVER_BUILD)/float
	cd $(SOLVER_BUILD)/float && { $(SIM_RUN) $(SIM_THREADS) \
	  $(addprefix $(CURDIR)/,$(SOLVER_FLOAT_RTL) $(SOLVER_FLOAT_BENCH)) \
	  > run.log 2>&1; status=$$?; cat run.log; test $$status -eq 0 && grep -q '^BENCH PASS' run.log; }

# the package is copied with its tap count changed, so the unit runs at every TAPS
$(SOLVER_BUILD)/taps%/wiq_pkg.sv: rtl/wiq_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $*;/' $< > $@
	grep -q 'localparam int TAPS = $*;' $@

# the solver with the residual buffer and the SRAM model; the SOLVER line holds
# the solve cycles, the SRAM cycles and the dependent pairs of the run
$(SOLVER_UNITS): unit-solver-taps%: $(SOLVER_BUILD)/taps%/wiq_pkg.sv $(SOLVER_RTL) $(SOLVER_BENCH)
	cd $(SOLVER_BUILD)/taps$* && { $(SIM_RUN) $(SIM_THREADS) $(CURDIR)/$(SOLVER_BUILD)/taps$*/wiq_pkg.sv \
	  $(addprefix $(CURDIR)/,$(SOLVER_RTL) $(SOLVER_BENCH)) \
	  +cases=$(CURDIR)/tests/cases/solver/taps$*.txt > run.log 2>&1; status=$$?; cat run.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' run.log && grep -q '^SOLVER TAPS=$* ' run.log; }

# bad copies: each edit names the file it changes on its first line and the
# bench's messages on the lines that follow, every one of which must appear.
# The solver's edits run on the vectors of one tap count, the multiplier's
# on the float units bench
SOLVER_EDITS := pending_clear_early pending_clear_late probe_any_phase slow_issue no_done \
                destination_not_held z_word_of_other_operation probe_request_dropped \
                write_while_checking done_before_sums write_data_high_bits read_while_idle \
                z_row_on_write z_row_permuted z_taken_for_every_operation sram3_enabled buffer_write_dropped
SOLVER_FLOAT_EDITS := multiplier_sign
SOLVER_BAD_TAPS := 3
SOLVER_BAD := $(SOLVER_BUILD)/bad

.PHONY: unit-solver-bad $(addprefix unit-solver-bad-,$(SOLVER_EDITS) $(SOLVER_FLOAT_EDITS))

unit-solver-bad: $(addprefix unit-solver-bad-,$(SOLVER_EDITS) $(SOLVER_FLOAT_EDITS))
	@echo "every bad copy of the solver, buffer and multiplier failed as expected"

# copy the edited file into the run folder and swap it into the source list
define solver_bad_stage
	rm -rf $(SOLVER_BAD)/$(1) && mkdir -p $(SOLVER_BAD)/$(1)
	target=$$(sed -n '1s/^# //p' $(2)); \
	test -f "$$target" && grep -q '^# expect: .' $(2) \
	  || { echo "FAIL: $(2) names no file or no message"; exit 1; }; \
	sed -f $(2) $$target > $(SOLVER_BAD)/$(1)/$$(basename $$target); \
	! cmp -s $$target $(SOLVER_BAD)/$(1)/$$(basename $$target) || { echo "FAIL: $(2) changed nothing"; exit 1; }; \
	echo "$$target" > $(SOLVER_BAD)/$(1)/target
endef

define solver_bad_sources
$$(for file in $(1); do \
  if [ "$$file" = "$$(cat $(CURDIR)/$(SOLVER_BAD)/$(2)/target)" ]; then echo $(CURDIR)/$(SOLVER_BAD)/$(2)/$$(basename $$file); \
  else echo $(CURDIR)/$$file; fi; done)
endef

define solver_bad_expect
	@if [ $$(cat $(SOLVER_BAD)/$(1)/status) -eq 0 ] || grep -q '^BENCH PASS' $(SOLVER_BAD)/$(1)/run.log; then \
	  echo "FAIL: the bench passed on the bad copy $(1)"; exit 1; \
	fi; \
	sed -n 's/^# expect: //p' $(2) > $(SOLVER_BAD)/$(1)/expect; \
	while read -r expect; do \
	  grep -m 1 -F -- "$$expect" $(SOLVER_BAD)/$(1)/run.log \
	    || { echo "FAIL: bad copy $(1) did not give '$$expect'"; tail -5 $(SOLVER_BAD)/$(1)/run.log; exit 1; }; \
	done < $(SOLVER_BAD)/$(1)/expect; \
	echo "bad copy $(1): the bench fails as expected"
endef

$(addprefix unit-solver-bad-,$(SOLVER_EDITS)): unit-solver-bad-%: tests/cases/solver_edits/%.sed \
    $(SOLVER_BUILD)/taps$(SOLVER_BAD_TAPS)/wiq_pkg.sv $(SOLVER_RTL) $(SOLVER_BENCH)
	$(call solver_bad_stage,$*,$<)
	cd $(SOLVER_BAD)/$* && { $(SIM_RUN) $(SIM_THREADS) $(CURDIR)/$(SOLVER_BUILD)/taps$(SOLVER_BAD_TAPS)/wiq_pkg.sv \
	  $(call solver_bad_sources,$(SOLVER_RTL) $(SOLVER_BENCH),$*) \
	  +cases=$(CURDIR)/tests/cases/solver/taps$(SOLVER_BAD_TAPS).txt > run.log 2>&1; echo $$? > status; }
	$(call solver_bad_expect,$*,$<)

$(addprefix unit-solver-bad-,$(SOLVER_FLOAT_EDITS)): unit-solver-bad-%: tests/cases/solver_edits/%.sed \
    $(SOLVER_FLOAT_RTL) $(SOLVER_FLOAT_BENCH)
	$(call solver_bad_stage,$*,$<)
	cd $(SOLVER_BAD)/$* && { $(SIM_RUN) $(SIM_THREADS) \
	  $(call solver_bad_sources,$(SOLVER_FLOAT_RTL) $(SOLVER_FLOAT_BENCH),$*) > run.log 2>&1; echo $$? > status; }
	$(call solver_bad_expect,$*,$<)

# the shared package's unused constants are not the solver's
$(SOLVER_BUILD)/lint.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/wiq_pkg.sv"\n' > $@

lint-solver: $(SOLVER_BUILD)/lint.vlt $(foreach taps,$(SOLVER_TAPS),$(SOLVER_BUILD)/taps$(taps)/wiq_pkg.sv)
	for taps in $(SOLVER_TAPS); do \
	  verilator --lint-only -Wall --top-module wiq_solver $(SOLVER_BUILD)/lint.vlt \
	    $(SOLVER_BUILD)/taps$$taps/wiq_pkg.sv $(SOLVER_FLOAT_RTL) rtl/wiq_solver.sv || exit 1; \
	done
