# synthesis of the patched rtl, which the sign-off command compares with the
# layout of the ECO
eco_rtl       := $(addprefix $(ECO_SRC)/,$(rtl_sources))
eco_synth_dir := $(ECO_DIR)/synth
eco_netlist   := $(eco_synth_dir)/$(FLOW_TOP).v

.PHONY: eco-synth eco-patch eco-layout eco-final eco-equivalence eco-equivalence-bad eco-timing

eco-synth: $(eco_netlist)

$(ECO_DIR)/synth.key: $(ECO_SRC)/design.json FORCE
	$(call content_key,$(eco_rtl) $(FLOW_SDC) tools/synth.tcl)

$(eco_netlist): $(ECO_DIR)/synth.key
	@mkdir -p $(eco_synth_dir)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(eco_rtl)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_OUT_DIR=$(eco_synth_dir) SYNTH_THREADS=$(FLOW_THREADS) \
	  $(SYNTH_RUN) > $(eco_synth_dir)/synth.log 2>&1 || { tail -30 $(eco_synth_dir)/synth.log; exit 1; }
	@test -s $@

# the gates of the patch, inserted into the routed database of the release
eco_start := $(handoff_dir)/$(FLOW_TOP).odb

eco-patch: $(ECO_DIR)/patch.odb

$(ECO_DIR)/patch.key: handoff FORCE
	$(call content_key,$(eco_start) eco/patch_netlist.tcl)

$(ECO_DIR)/patch.odb: $(ECO_DIR)/patch.key
	DB_IN=$(eco_start) DB_OUT=$@ VERILOG_OUT=$(ECO_DIR)/patch.v REPORT_OUT=$(ECO_DIR)/patch.csv \
	  $(PNR_RUN) eco/patch_netlist.tcl > $(ECO_DIR)/patch.log 2>&1 || { tail -30 $(ECO_DIR)/patch.log; exit 1; }
	@grep "ECO-0013" $(ECO_DIR)/patch.log

# legalization, repair of the new nets and routing, in the functional mode;
# the new paths' slack in both modes is reported after it
eco-layout: $(ECO_DIR)/layout.odb

$(ECO_DIR)/layout.key: $(ECO_DIR)/patch.key FORCE
	$(call content_key,$(ECO_DIR)/patch.key eco/layout.tcl $(FLOW_SDC) tools/tools.mk)

$(ECO_DIR)/layout.odb: $(ECO_DIR)/layout.key $(ECO_DIR)/patch.odb
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(FLOW_THREADS) TIMING_SDC=$(FLOW_SDC) HOLD_MARGIN=8 \
	  DB_IN=$(ECO_DIR)/patch.odb DB_OUT=$@ DEF_OUT=$(ECO_DIR)/layout.def VERILOG_OUT=$(ECO_DIR)/layout.v \
	  REPORT_OUT=$(ECO_DIR)/layout_timing.rpt CHANGES_OUT=$(ECO_DIR)/layout_changes.csv \
	  SETUP_ARGS="$(PNR_SETUP_ARGS)" EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" HOLD_AIM_ARGS="$(PNR_HOLD_AIM_ARGS)" \
	  $(PNR_RUN) eco/layout.tcl > $(ECO_DIR)/layout.log 2>&1 || { tail -30 $(ECO_DIR)/layout.log; exit 1; }
	@head -3 $(ECO_DIR)/layout_timing.rpt
	$(PYTHON_EXE) scripts/eco_changes.py --patch $(ECO_DIR)/patch.csv --layout $(ECO_DIR)/layout_changes.csv \
	  --config signoff/$(FLOW_TOP)_eco.toml --out $(ECO_DIR)/changes.txt

eco-timing: $(ECO_DIR)/timing_func.rpt $(ECO_DIR)/timing_shift.rpt

$(ECO_DIR)/timing_%.rpt: $(ECO_DIR)/layout.odb eco/timing.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(FLOW_THREADS) TIMING_SDC=constraints/$(FLOW_TOP)_$*.sdc \
	  DB_IN=$< REPORT_OUT=$@.new EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" \
	  $(PNR_RUN) eco/timing.tcl > $(ECO_DIR)/timing_$*.log 2>&1 || { tail -30 $(ECO_DIR)/timing_$*.log; exit 1; }
	mv $@.new $@
	@head -2 $@
	@grep -A200 "^new paths" $@ | grep "slack (" | head -2

# the stream, with the flow's layer map and the def in the flow's results
eco_variant_dir := $(FLOW_DIR)/orfs/results/asap7/$(FLOW_TOP)/functional_eco
eco_final_dir   := $(ECO_DIR)/final

eco-final: $(eco_final_dir)/$(FLOW_TOP).gds

$(eco_final_dir)/$(FLOW_TOP).gds: $(ECO_DIR)/layout.odb
	@mkdir -p $(eco_variant_dir) $(FLOW_DIR)/orfs/logs/asap7/$(FLOW_TOP)/functional_eco $(eco_final_dir)
	cp $(ECO_DIR)/layout.def $(eco_variant_dir)/6_final.def
	$(orfs) FLOW_VARIANT=functional_eco do-gds
	@for kind in odb def v; do cmp -s $(ECO_DIR)/layout.$$kind $(eco_final_dir)/$(FLOW_TOP).$$kind || \
	  cp $(ECO_DIR)/layout.$$kind $(eco_final_dir)/$(FLOW_TOP).$$kind || exit 1; done
	cp $(eco_variant_dir)/6_final.gds $@.new
	mv $@.new $@

# the final netlist of the ECO against the patched rtl, scan held off
eco_equiv_dir := $(abspath $(ECO_DIR)/equiv)

eco-equivalence: $(eco_final_dir)/$(FLOW_TOP).gds $(eco_netlist)
	rm -rf $(eco_equiv_dir)
	@mkdir -p $(eco_equiv_dir)/inputs
	cp $(eco_final_dir)/$(FLOW_TOP).v $(eco_equiv_dir)/inputs/final.v
	EQUIV_DIR=$(eco_equiv_dir) EQUIV_TOP=$(FLOW_TOP) EQUIV_RTL="$(abspath $(eco_rtl))" \
	  EQUIV_NETLIST=$(eco_equiv_dir)/inputs/final.v EQUIV_STAGES=$(abspath $(eco_synth_dir)/stages) \
	  EQUIV_CLOCKS="core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3" \
	  $(EQUIV_RUN)

# the patch with one inserted gate left out, which the same proof must refute.
# Bit 1 of the read data keeps the cone of revision 0x01. With the gate of a
# counter bit left out instead (eco_updates_d5) the proof ended undecided, with
# runs that made the registers differ but no port that showed it.
eco_bad_dir := $(abspath $(ECO_DIR)/equiv_bad)

eco-equivalence-bad: $(ECO_DIR)/patch.odb $(eco_netlist) tests/cases/eco/leave_out_gate.tcl
	rm -rf $(eco_bad_dir)
	@mkdir -p $(eco_bad_dir)/inputs
	DB_IN=$(ECO_DIR)/patch.odb LEAVE_OUT=eco_ack_rdata_d1 VERILOG_OUT=$(eco_bad_dir)/inputs/final.v \
	  $(PNR_RUN) tests/cases/eco/leave_out_gate.tcl > $(eco_bad_dir)/leave_out.log 2>&1 || { tail -20 $(eco_bad_dir)/leave_out.log; exit 1; }
	if EQUIV_DIR=$(eco_bad_dir) EQUIV_TOP=$(FLOW_TOP) EQUIV_RTL="$(abspath $(eco_rtl))" \
	  EQUIV_NETLIST=$(eco_bad_dir)/inputs/final.v EQUIV_STAGES=$(abspath $(eco_synth_dir)/stages) \
	  EQUIV_CLOCKS="core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3" \
	  $(EQUIV_RUN) > $(eco_bad_dir)/run.log 2>&1; then \
	  echo "FAIL: the patch without eco_ack_rdata_d1 passed the equivalence check"; exit 1; fi
	@grep -o 'Verdict: [A-Z_ -]*(exit [0-9]*)' $(eco_bad_dir)/run.log
	@grep -q 'Verdict: [A-Z_ -]*(exit 1)' $(eco_bad_dir)/run.log || { echo "FAIL: not refuted, only undecided"; exit 1; }

# the region of the patch with its cells highlighted
.PHONY: eco-picture

eco-picture: $(eco_final_dir)/$(FLOW_TOP).gds
	QT_QPA_PLATFORM=offscreen DEF_IN=$(abspath $(eco_final_dir)/$(FLOW_TOP).def) IMAGE_OUT=$(abspath runs/wasaga_iqc_eco.png) \
	  openroad -gui -no_init -no_splash -exit eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	@test -s runs/wasaga_iqc_eco.png
