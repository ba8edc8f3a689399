.PHONY: unit-survivors

# survivors of a mutant check drawn with seed 2 on revision 0x03, each made again as a bad copy of its
# source file
SURVIVOR_DIR := $(UNIT_DIR)/survivors

# the two benches at three taps, each on its rtl list with one file that may be replaced
SURVIVOR_RTL_estimation = $(ESTIMATION_RTL) $(ESTIMATION_CONTROL)
SURVIVOR_RTL_control = $(CONTROL_RTL)
SURVIVOR_RUN_estimation = $(SIM_TOP_FLAG) wiq_estimation_control_tb $(UNIT_PACKAGES)/taps3/wiq_pkg.sv \
  $(1) $(ESTIMATION_BENCH)
SURVIVOR_RUN_control = $(SIM_TOP_FLAG) wiq_control_tb $(SIM_SEED_FLAG) 1 $(UNIT_PACKAGES)/taps3/wiq_pkg.sv \
  $(1) $(CONTROL_BENCH) +seed=1
SURVIVOR_PASS_estimation := BENCH PASS
SURVIVOR_PASS_control := UNIT PASS

# survivor 1: the solve shows as committing, and the commit as solving
SURVIVOR_FILE_phase_swap := wiq_estimation_control.sv
SURVIVOR_SED_phase_swap := -e 's/^      SOLVE_WAIT:  phase = 3.d4;/      DECIDE:      phase = 3'\''d4;/'
SURVIVOR_EDITS_phase_swap := 1
SURVIVOR_BENCH_phase_swap := estimation
SURVIVOR_REFUSAL_phase_swap := ^BENCH FAIL phase [0-7] while the solver works in cycle [0-9]*, expected 4

# survivor 22: the solver clock runs at all times
SURVIVOR_FILE_solver_clock := wiq_estimator.sv
SURVIVOR_SED_solver_clock := -e 's/^    \.enable    (solver_clock_enable),/    .enable    (1'\''b1),/'
SURVIVOR_EDITS_solver_clock := 1
SURVIVOR_BENCH_solver_clock := estimation
SURVIVOR_REFUSAL_solver_clock := ^BENCH FAIL solver clock edge while the loop is idle in cycle [0-9]*

# survivor 93: the read position is cleared in every cycle of the capture and held when it ends
SURVIVOR_FILE_position_held := wiq_estimation_control.sv
SURVIVOR_SED_position_held := \
  -e 's/^      pass_start_q <= 1.b0;$$/      pass_start_q <= 1'\''b0; if (state_q == CAPTURE \&\& !discard_lane \&\& !discard_tx_gap \&\& !capture_done) position_q <= '\''0;/' \
  -e 's/^            position_q   <= .0;$$/            position_q   <= position_q;/'
SURVIVOR_EDITS_position_held := 2
SURVIVOR_BENCH_position_held := estimation

# survivor 95: a tx_gap discard flips the low bit of the pass
SURVIVOR_FILE_pass_flip := wiq_estimation_control.sv
SURVIVOR_SED_pass_flip := -e 's/^            outcome_q <= OUTCOME_TX_GAP;$$/            outcome_q <= OUTCOME_TX_GAP; pass_q <= {pass_q[1], ~pass_q[0]};/'
SURVIVOR_EDITS_pass_flip := 1
SURVIVOR_BENCH_pass_flip := estimation

# survivor 102: the solver's step follows EST_CONFIG through the solve. Which value a block in progress
# uses is left free, but it is one value, so the bench requires the solver's inputs to stand from start to done
SURVIVOR_FILE_mu_shift_live := wiq_estimation_control.sv
SURVIVOR_SED_mu_shift_live := -e 's/^      mu_shift_q     <= mu_shift;$$/      mu_shift_q     <= mu_shift_q;/' \
  -e '/^      coef_in_q      <= coef_all/{n;s/^    end$$/    end else begin mu_shift_q <= mu_shift; end/}'
SURVIVOR_EDITS_mu_shift_live := 2
SURVIVOR_BENCH_mu_shift_live := estimation
SURVIVOR_REFUSAL_mu_shift_live := ^BENCH FAIL mu_shift to the solver changed from [0-9]* to [0-9]* during the solve

# survivor 106: a write is issued outside the idle phase. In the release 2.0 engine that met a read under
# way; in this one every write stalls in its setup phase, so the write is never answered
SURVIVOR_FILE_write_issue := wiq_axi_slave.sv
SURVIVOR_SED_write_issue := -e 's/^  assign issue_write   = idle & write_pending;/  assign issue_write   = write_pending;/'
SURVIVOR_EDITS_write_issue := 1
SURVIVOR_BENCH_write_issue := control
SURVIVOR_REFUSAL_write_issue := UNIT FAIL: no write response in 200 ctl_clk cycles

# survivor 109: the buffer clock runs at all times
SURVIVOR_FILE_buffer_clock := wiq_estimation_control.sv
SURVIVOR_SED_buffer_clock := -e 's/^  assign buffer_clock_enable     = ~srst_n | (state_q == CAPTURE) |/  assign buffer_clock_enable     = ~srst_n | 1'\''b1 |/'
SURVIVOR_EDITS_buffer_clock := 1
SURVIVOR_BENCH_buffer_clock := estimation
SURVIVOR_REFUSAL_buffer_clock := ^BENCH FAIL buffer clock edge while the loop is idle in cycle [0-9]*

SURVIVOR_REFUSED := phase_swap solver_clock mu_shift_live write_issue buffer_clock

# These two change no value that leaves the unit in any state that the loop can reach, so no bench can
# refuse them. The capture cannot end in its first cycle, because the sequencer needs 2048 words in each
# buffer after the arm, and the pass is loaded again with the start of every correlation and read by
# nothing else. They must pass the bench, so that a bench that starts to refuse them is noticed here.
SURVIVOR_EQUIVALENT := position_held pass_flip

SURVIVOR_ALL := $(SURVIVOR_REFUSED) $(SURVIVOR_EQUIVALENT)

# bench $(1) with file $(2) of the rtl replaced by $(3)
survivor_run = $(call SURVIVOR_RUN_$(1),$(foreach file,$(SURVIVOR_RTL_$(1)),$(if $(filter rtl/$(2) %/rtl/$(2),$(file)),$(3),$(file))))

survivor_command = $(SIM_RUN) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_THREADS_FLAG) $(UNIT_THREADS) \
  $(call survivor_run,$(SURVIVOR_BENCH_$(1)),$(SURVIVOR_FILE_$(1)),$(SURVIVOR_DIR)/$(1)/$(SURVIVOR_FILE_$(1)).edited)

unit-survivors: $(UNIT_PACKAGES)/taps3/wiq_pkg.sv
	@mkdir -p $(SURVIVOR_DIR)
	@set -e; \
	$(foreach bench,estimation control,$(call unit_run,$(call survivor_run,$(bench)),$(SURVIVOR_DIR)/$(bench).log,$(SURVIVOR_PASS_$(bench)));)
	$(foreach bad,$(SURVIVOR_ALL),$(call bad_copy,rtl/$(SURVIVOR_FILE_$(bad)),$(SURVIVOR_DIR)/$(bad)/$(SURVIVOR_FILE_$(bad)),$(SURVIVOR_SED_$(bad)),$(SURVIVOR_EDITS_$(bad))))
	@$(foreach bad,$(SURVIVOR_REFUSED), \
	log=$(SURVIVOR_DIR)/$(bad)/run.log; \
	$(call survivor_command,$(bad)) > $$log 2>&1; \
	if grep -q '$(SURVIVOR_REFUSAL_$(bad))' $$log && ! grep -q '^$(SURVIVOR_PASS_$(SURVIVOR_BENCH_$(bad)))' $$log; then \
	  echo "bad copy $(bad) refused: $$(grep -m 1 '$(SURVIVOR_REFUSAL_$(bad))' $$log)"; \
	else echo "FAIL: bad copy $(bad) passed or failed for another reason ($$log)"; exit 1; fi;)
	@$(foreach bad,$(SURVIVOR_EQUIVALENT), \
	log=$(SURVIVOR_DIR)/$(bad)/run.log; \
	status=0; $(call survivor_command,$(bad)) > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -q '^$(SURVIVOR_PASS_$(SURVIVOR_BENCH_$(bad)))'; then \
	  echo "bad copy $(bad) passes the bench, as a survivor that no bench can refuse"; \
	else echo "FAIL: bad copy $(bad), listed as beyond any bench, did not pass ($$log)"; exit 1; fi;)
