FORMAL_DIR := build/formal
FORMAL_JOBS := 3
FORMAL_RTL := rtl/wiq_pkg.sv rtl/wiq_float_pkg.sv rtl/wiq_float_norm.sv rtl/wiq_float_mul.sv \
              rtl/wiq_float_add.sv rtl/wiq_reciprocal.sv rtl/wiq_solver.sv
FORMAL_PROPS := tests/formal/wiq_solver_pivot_harness.sv tests/formal/wiq_solver_pivot_props.sv
FORMAL_SBY := tests/formal/solver_pivot.sby
FORMAL_BAD_EDITS := pivot_stale_best pivot_search_from_zero pivot_check_before_reads
FORMAL_OTHER_TAPS := 4 5 6

.PHONY: solver-pivot-proof solver-pivot-proof-bad solver-pivot-proof-taps \
        $(addprefix solver-pivot-bad-,$(FORMAL_BAD_EDITS)) $(addprefix solver-pivot-taps,$(FORMAL_OTHER_TAPS))

# copy sources and job into a run folder, then apply the edit or tap count given, if any.
# The solver's own assertions hold only with the real float units, which the
# proof leaves free, so the staged copy leaves them out (the front end also
# takes no implication in a concurrent assertion)
define formal_stage
	rm -rf $(1) && mkdir -p $(1)/src
	cp $(FORMAL_RTL) $(FORMAL_PROPS) $(1)/src/
	cp $(FORMAL_SBY) $(1)/
	$(if $(2),sed -f $(2) rtl/wiq_solver.sv > $(1)/src/wiq_solver.sv && ! cmp -s rtl/wiq_solver.sv $(1)/src/wiq_solver.sv)
	$(if $(3),sed 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $(3);/' rtl/wiq_pkg.sv > $(1)/src/wiq_pkg.sv \
	  && grep -q 'localparam int TAPS = $(3);' $(1)/src/wiq_pkg.sv)
	sed -i '/^ *[a-z_]*: *assert property (@(posedge clk).*);$$/d' $(1)/src/wiq_solver.sv
	! grep -n 'assert property' $(1)/src/wiq_solver.sv
endef

# status of each task, which must be the one expected
define formal_expect
	@failed=""; \
	for task in $(2); do \
	  read status rest < $(1)/solver_pivot_$$task/status 2>/dev/null || status=MISSING; \
	  echo "$$task: $$status"; \
	  test "$$status" = $(3) || failed="$$failed $$task"; \
	done; \
	test -z "$$failed" || { echo "$(1):$$failed not $(3)"; exit 1; }
endef

# the job's own limit ends a slow task as TIMEOUT, and timeout(1) is the backstop
define formal_run
	cd $(1) && TMPDIR=/tmp timeout 1500 \
	  sby -f -j $(FORMAL_JOBS) solver_pivot.sby $(2) > sby.log 2>&1; \
	echo "sby exit $$?" >> sby.log
endef

# proof by pdr and by k-induction, and the swap reached in the first, a later and the
# last column: each reach task must break its own claim with a trace
FORMAL_REACH := first last later

solver-pivot-proof: $(FORMAL_RTL) $(FORMAL_PROPS) $(FORMAL_SBY)
	$(call formal_stage,$(FORMAL_DIR)/pivot)
	$(call formal_run,$(FORMAL_DIR)/pivot,pdr induction $(addprefix reach_,$(FORMAL_REACH)))
	@grep -h 'summary:\|DONE' $(FORMAL_DIR)/pivot/sby.log | grep -v 'Elapsed process'
	$(call formal_expect,$(FORMAL_DIR)/pivot,pdr induction,PASS)
	$(call formal_expect,$(FORMAL_DIR)/pivot,$(addprefix reach_,$(FORMAL_REACH)),FAIL)
	@for claim in $(FORMAL_REACH); do \
	  ls $(FORMAL_DIR)/pivot/solver_pivot_reach_$$claim/engine_0/trace*.vcd > /dev/null \
	    && grep -q "solver_pivot_reach_$$claim.*failed assertion .*swap_$$claim" $(FORMAL_DIR)/pivot/sby.log \
	    || { echo "reach_$$claim: no trace to its own claim"; exit 1; }; \
	done
	@echo "solver pivot proof PASS"

# the accepted tap counts other than the frozen one, proof only
solver-pivot-proof-taps: $(addprefix solver-pivot-taps,$(FORMAL_OTHER_TAPS))

$(addprefix solver-pivot-taps,$(FORMAL_OTHER_TAPS)): solver-pivot-taps%: $(FORMAL_RTL) $(FORMAL_PROPS) $(FORMAL_SBY)
	$(call formal_stage,$(FORMAL_DIR)/taps$*,,$*)
	$(call formal_run,$(FORMAL_DIR)/taps$*,pdr induction)
	@grep -h 'summary:.*returned\|DONE' $(FORMAL_DIR)/taps$*/sby.log
	$(call formal_expect,$(FORMAL_DIR)/taps$*,pdr induction,PASS)

# each bad edit must end in FAIL with a trace; the stale best row must break the main claim itself,
# and a row swap ahead of the probe reads must leave a probe reading outside the search
solver-pivot-proof-bad: $(addprefix solver-pivot-bad-,$(FORMAL_BAD_EDITS))

$(addprefix solver-pivot-bad-,$(FORMAL_BAD_EDITS)): solver-pivot-bad-%: tests/cases/formal/%.sed $(FORMAL_RTL) $(FORMAL_PROPS) $(FORMAL_SBY)
	$(call formal_stage,$(FORMAL_DIR)/bad-$*,$<)
	$(call formal_run,$(FORMAL_DIR)/bad-$*,bad)
	@grep -h 'failed assertion\|counterexample trace\|DONE' $(FORMAL_DIR)/bad-$*/sby.log
	$(call formal_expect,$(FORMAL_DIR)/bad-$*,bad,FAIL)
	@ls $(FORMAL_DIR)/bad-$*/solver_pivot_bad/engine_0/trace_*.vcd > /dev/null \
	  && { test "$*" != pivot_stale_best || grep -q 'failed assertion .*pivot_row_at_or_below_k' $(FORMAL_DIR)/bad-$*/sby.log; } \
	  && { test "$*" != pivot_check_before_reads || grep -q 'failed assertion .*no_probe_reading' $(FORMAL_DIR)/bad-$*/sby.log; } \
	  && echo "bad edit $*: proof fails as expected" \
	  || { echo "bad edit $*: proof did not fail as expected"; exit 1; }

# widest sum in the cone of the properties: the pdr witness runs on yices, which
# can pass a false claim over a sum of 64 bits or more
FORMAL_WIDTH_SCRIPT = sed -n '/^\[script\]/,/^\[files\]/p' $(FORMAL_SBY) | grep -v '^\[' \
	  | sed -e 's/^~reach: //' -e '/^[a-z_]*: /d' ; \
	printf '%s\n' 'flatten' 'opt_clean' \
	  'select -set arith t:$$add t:$$sub t:$$alu t:$$macc t:$$mul t:$$neg t:$$lt t:$$le t:$$gt t:$$ge' \
	  'select -set checks t:$$check t:$$assert %u' \
	  'tee -o checks.txt select -count @checks' \
	  'select @checks %ci* @arith %i' 'tee -o cone.txt dump' \
	  'select @arith' 'tee -o model.txt dump'

define formal_widths
	$(call formal_stage,$(1),,)
	$(if $(2),sed -f $(2) tests/formal/wiq_solver_pivot_props.sv > $(1)/src/wiq_solver_pivot_props.sv && ! cmp -s tests/formal/wiq_solver_pivot_props.sv $(1)/src/wiq_solver_pivot_props.sv)
	($(FORMAL_WIDTH_SCRIPT)) > $(1)/src/widths.ys
	cd $(1)/src && yosys -q widths.ys > ../yosys.log 2>&1 || { tail -5 ../yosys.log; exit 1; }
	$(PYTHON_EXE) tests/formal/arith_widths.py --cone $(1)/src/cone.txt --model $(1)/src/model.txt --checks $(1)/src/checks.txt
endef

.PHONY: solver-pivot-widths solver-pivot-widths-bad

solver-pivot-widths: $(FORMAL_RTL) $(FORMAL_PROPS) $(FORMAL_SBY)
	$(call formal_widths,$(FORMAL_DIR)/widths)

# a claim over a 64-bit sum must be refused
solver-pivot-widths-bad: tests/cases/formal/wide_sum_property.sed $(FORMAL_RTL) $(FORMAL_PROPS) $(FORMAL_SBY)
	@if $(MAKE) --no-print-directory solver-pivot-widths-with EDIT=$<; then \
	  echo "FAIL: the claim over a 64-bit sum was not refused"; exit 1; \
	else \
	  echo "the claim over a 64-bit sum is refused, as expected"; \
	fi

.PHONY: solver-pivot-widths-with
solver-pivot-widths-with:
	$(call formal_widths,$(FORMAL_DIR)/widths-bad,$(EDIT))
