CHECKS_DIR        ?= build/checks
CHECKS_THREADS    := 2
CHECKS_DEF        ?= build/flow/final/wasaga_iqc.def
CHECKS_CORNERS    ?= SS TT FF
CHECKS_MODES      ?= func shift
CHECKS_NETLIST    ?= build/flow/final/wasaga_iqc.v

# parasitics of each corner: spef reads the sign-off command's extraction,
# extract runs the extractor here, placement estimates an unrouted layout
CHECKS_PARASITICS ?= spef
CHECKS_SPEF_DIR   ?= build/signoff/full/parasitics

CHECKS_STEPS := lane-skew clock-report clock-slew vt-share reset-x latency

.PHONY: own-checks $(CHECKS_STEPS)

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=""; \
	for step in $(CHECKS_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	echo "own checks: $$passed passed, failed:$${failed:- none}"; \
	test -z "$$failed"

# run-time copies of the kit's sequential cells without the condition on the
# clock gate's falling arc. With it, the open timer passes no rising edge
# through a gate whose scan enable is held at 1, so in shift every gated
# register would go untimed; the sign-off command drops the condition too.
checks_lib_dir  := build/libs
checks_kit_libs := $(FLOW_HOME)/platforms/asap7/lib/NLDM
checks_seq_libs := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS TT FF,$(checks_lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
checks_gate_when := when : "(ENA) + (!ENA \* SE)";

$(checks_lib_dir)/%.lib: $(checks_kit_libs)/%.lib
	@mkdir -p $(@D)
	test $$(grep -c '$(checks_gate_when)' $<) -ge 1
	sed '/$(checks_gate_when)/d' $< > $@.new
	test $$(grep -c '$(checks_gate_when)' $@.new) -eq 0
	mv -f $@.new $@

# one session of the open timer for each corner, or corner and mode
checks_parasitics = $(if $(filter spef,$(CHECKS_PARASITICS)),$(CHECKS_SPEF_DIR)/$(1).spef,$(CHECKS_PARASITICS))

define checks_session
	LAYOUT_DEF=$(CHECKS_DEF) MODE_SDC=constraints/wasaga_iqc_$(3).sdc CORNER=$(2) \
	  PARASITICS=$(call checks_parasitics,$(2)) SEQUENTIAL_LIBRARY_DIR=$(checks_lib_dir) \
	  openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/$(1).tcl > $(4) 2>&1; \
	status=$$?; \
	awk '/^layout /{shown = 1} shown || /^(FAIL|Error)/' $(4) | grep -v '^\[\(INFO\|WARNING\)'; \
	test $$status -eq 0 && tail -n 1 $(4) | grep -q '^\(PASS\|NOT JUDGED\)'
endef

lane-skew clock-report: $(checks_seq_libs)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for corner in $(CHECKS_CORNERS); do \
	  $(call checks_session,$(subst -,_,$@),$$corner,func,$(CHECKS_DIR)/$@_$$corner.log) || failed=1; \
	done; \
	test $$failed -eq 0

clock-slew: $(checks_seq_libs)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for corner in $(CHECKS_CORNERS); do \
	  for mode in $(CHECKS_MODES); do \
	    $(call checks_session,clock_slew,$$corner,$$mode,$(CHECKS_DIR)/$@_$${corner}_$$mode.log) || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

checks_lef := $(FLOW_HOME)/platforms/asap7/lef

vt-share:
	$(PYTHON_EXE) scripts/vt_share.py --def $(CHECKS_DEF) --config flow/config.mk \
	  --lef $(checks_lef)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(checks_lef)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(checks_lef)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(checks_lef)/asap7sc7p5t_28_SRAM_1x_220121a.lef \
	  --lef $(checks_lef)/fakeram_256x64.lef

# four-state start after both resets, on the rtl and on the hand-off netlist
# with the kit's models under the names of the flavors used
checks_reset_dir  := $(CHECKS_DIR)/reset_x
checks_cell_copy  := $(checks_reset_dir)/cells.v
checks_kit_models := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
checks_own_models := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
CHECKS_RTL        ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(checks_cell_copy): tests/reset_x/cell_models.py $(checks_kit_models)
	@mkdir -p $(@D)
	@test -n "$(checks_kit_models)" || { echo "FAIL: no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	$(PYTHON_EXE) tests/reset_x/cell_models.py --out $@ --skip ICGx1_ASAP7_75t_L $(checks_kit_models)

define checks_reset_run
	$(SIM_RUN) $(SIM_THREADS_FLAG) $(CHECKS_THREADS) $(SIM_TIMESCALE_FLAG) 1ns/1ps $(SIM_TOP_FLAG) reset_x_tb $(SIM_SEED_FLAG) 1 \
	  $(1) $(checks_own_models) tests/reset_x/reset_x_tb.sv > $(2) 2>&1; \
	status=$$?; \
	grep '^unknown\|^RESET X' $(2); \
	test $$status -eq 0 && grep -q '^RESET X PASS' $(2)
endef

reset-x: $(checks_cell_copy)
	@test -f $(CHECKS_NETLIST) || { echo "FAIL: no netlist at $(CHECKS_NETLIST)"; exit 1; }
	@failed=0; \
	echo "rtl:"; \
	$(call checks_reset_run,$(CHECKS_RTL),$(checks_reset_dir)/rtl.log) || failed=1; \
	echo "netlist $(CHECKS_NETLIST):"; \
	$(call checks_reset_run,$(CHECKS_NETLIST) $(checks_cell_copy),$(checks_reset_dir)/netlist.log) || failed=1; \
	test $$failed -eq 0

# the same run on a copy of the netlist whose bvalid flop feeds its own
# output back, which must leave bvalid unknown and fail
checks_reset_bad := $(checks_reset_dir)/bad

.PHONY: reset-x-bad
reset-x-bad: $(checks_cell_copy)
	@test -f $(CHECKS_NETLIST) || { echo "FAIL: no netlist at $(CHECKS_NETLIST)"; exit 1; }
	@mkdir -p $(checks_reset_bad)
	$(PYTHON_EXE) tests/reset_x/bad_netlist.py $(CHECKS_NETLIST) --out $(checks_reset_bad)/netlist.v
	@if $(call checks_reset_run,$(checks_reset_bad)/netlist.v $(checks_cell_copy),$(checks_reset_bad)/netlist.log); then \
	  echo "FAIL: the netlist with bvalid fed back passed the four-state run"; exit 1; \
	fi; \
	grep -q '^unknown control output .* bvalid x' $(checks_reset_bad)/netlist.log \
	  && grep -q '^RESET X FAIL' $(checks_reset_bad)/netlist.log \
	  || { echo "FAIL: the bad netlist failed for another reason ($(checks_reset_bad)/netlist.log)"; exit 1; }; \
	echo "refused as expected: bvalid unknown after reset"
