FLOW_THREADS  := 8
FLOW_DIR      := build/flow
FLOW_TOP      := wasaga_iqc
FLOW_SDC      := constraints/wasaga_iqc_func.sdc

# the rtl in the order that design.json gives; units that it does not list yet come last
listed_rtl    := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_sources   := $(listed_rtl) $(filter-out $(listed_rtl),$(sort $(wildcard rtl/*.sv)))

.PHONY: synth floorplan place early check-floorplan equivalence layout-picture synth-taps flow-clean FORCE

# a stage's key changes only with the content of its inputs, so that a stage
# reruns when, and only when, something it reads has changed
define content_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# synthesis
synth_dir     := $(FLOW_DIR)/synth
synth_netlist := $(synth_dir)/$(FLOW_TOP).v

synth: $(synth_netlist)

$(FLOW_DIR)/synth.key: FORCE
	$(call content_key,$(rtl_sources) $(FLOW_SDC) tools/synth.tcl)

$(synth_netlist): $(FLOW_DIR)/synth.key
	@mkdir -p $(synth_dir)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(rtl_sources)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_OUT_DIR=$(synth_dir) SYNTH_THREADS=$(FLOW_THREADS) \
	  $(SYNTH_RUN) > $(synth_dir)/synth.log 2>&1 || { tail -30 $(synth_dir)/synth.log; exit 1; }
	@test -s $@
	@grep -i "^total\|cells\|area" $(synth_dir)/area.txt | head -5

# the same synthesis at another tap count, from a copy of the package
TAPS_COUNTS := 3 4 5 6
synth-taps: $(foreach taps,$(TAPS_COUNTS),$(FLOW_DIR)/taps/$(taps)/$(FLOW_TOP).v)

$(FLOW_DIR)/taps/%/$(FLOW_TOP).v: $(rtl_sources) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' rtl/wiq_pkg.sv > $(@D)/wiq_pkg.sv
	grep -q "localparam int TAPS = $*;" $(@D)/wiq_pkg.sv
	SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(@D)/wiq_pkg.sv $(filter-out rtl/wiq_pkg.sv,$(rtl_sources))" \
	  SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(FLOW_THREADS) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# place and route stages, run by the flow's make on the synthesized netlist
orfs_work    := $(abspath $(FLOW_DIR)/orfs)
orfs_results := $(FLOW_DIR)/orfs/results/asap7/$(FLOW_TOP)/base
orfs_logs    := $(FLOW_DIR)/orfs/logs/asap7/$(FLOW_TOP)/base
orfs_reports := $(FLOW_DIR)/orfs/reports/asap7/$(FLOW_TOP)/base
orfs         := $(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(orfs_work) \
                NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(synth_netlist))

floorplan_inputs := flow/config.mk flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/grid.tcl
place_inputs     := flow/config.mk flow/place.tcl

floorplan: $(orfs_results)/2_floorplan.def
place: $(orfs_results)/3_place.def

$(FLOW_DIR)/floorplan.key: $(synth_netlist) FORCE
	$(call content_key,$(synth_netlist) $(FLOW_SDC) $(floorplan_inputs))

$(orfs_results)/2_floorplan.def: $(FLOW_DIR)/floorplan.key
	@mkdir -p $(orfs_results)
	rm -f $(orfs_results)/[23456]_* $(orfs_results)/1_synth.*
	cp $(synth_netlist) $(orfs_results)/1_2_yosys.v
	cp $(FLOW_SDC) $(orfs_results)/1_2_yosys.sdc
	$(orfs) do-1_synth do-floorplan
	$(FLOW_LOG_CHECK) $(orfs_logs)/1_synth.log
	DB_IN=$(orfs_results)/2_floorplan.odb DEF_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $(orfs_logs)/2_def.log 2>&1

$(FLOW_DIR)/place.key: $(FLOW_DIR)/floorplan.key FORCE
	$(call content_key,$(FLOW_DIR)/floorplan.key $(place_inputs))

$(orfs_results)/3_place.def: $(FLOW_DIR)/place.key $(orfs_results)/2_floorplan.def
	rm -f $(orfs_results)/[3456]_*
	$(orfs) do-place
	DB_IN=$(orfs_results)/3_place.odb DEF_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $(orfs_logs)/3_def.log 2>&1
	@grep "worst setup" $(orfs_logs)/3_5_place_dp.log

# constraints and taps of the placed design, judged by the sign-off command
early: $(orfs_results)/3_place.def
	signoff run signoff/$(FLOW_TOP).toml --early $< --out build/signoff/early

kit_lef := $(FLOW_HOME)/platforms/asap7/lef

check-floorplan: $(orfs_results)/3_place.def
	$(PYTHON_EXE) scripts/check_floorplan.py --def $< --config flow/config.mk \
	  --lef $(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(kit_lef)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(kit_lef)/fakeram_256x64.lef --synth-area $(synth_dir)/area.txt

# the placed netlist against the rtl, scan held off
equiv_dir := $(abspath $(FLOW_DIR)/equiv)

equivalence: $(orfs_results)/3_place.def
	rm -rf $(equiv_dir)
	@mkdir -p $(equiv_dir)/inputs
	DB_IN=$(orfs_results)/3_place.odb VERILOG_OUT=$(equiv_dir)/inputs/placed.v \
	  $(PNR_RUN) flow/write_netlist.tcl > $(equiv_dir)/write_netlist.log 2>&1
	EQUIV_DIR=$(equiv_dir) EQUIV_TOP=$(FLOW_TOP) EQUIV_RTL="$(abspath $(rtl_sources))" \
	  EQUIV_NETLIST=$(equiv_dir)/inputs/placed.v EQUIV_STAGES=$(abspath $(synth_dir)/stages) \
	  EQUIV_CLOCKS="core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3" \
	  $(EQUIV_RUN)

# a small picture of the placed layout
layout-picture: $(orfs_results)/3_place.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath runs/wasaga_iqc_place.png) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@test -s runs/wasaga_iqc_place.png

flow-clean:
	rm -rf $(FLOW_DIR)
