FLOW_THREADS  := 8
FLOW_DIR      := build/flow
FLOW_TOP      := wasaga_iqc
FLOW_SDC      := constraints/wasaga_iqc_func.sdc

# the rtl in the order that design.json gives; units that it does not list yet come last
listed_rtl    := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_sources   := $(listed_rtl) $(filter-out $(listed_rtl),$(sort $(wildcard rtl/*.sv)))

.PHONY: synth floorplan place early check-floorplan equivalence equivalence-final equivalence-final-bad layout-picture synth-taps flow-clean FORCE
.PHONY: tree global-route route final eco handoff signoff-slack signoff-full signoff-record signoff-release route-picture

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
                NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(synth_netlist)) \
                TREE_ARGS="$(PNR_TREE_ARGS)" SETUP_ARGS="$(PNR_SETUP_ARGS)"

floorplan_inputs := flow/config.mk flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/grid.tcl
place_inputs     := flow/config.mk flow/place.tcl flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl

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

# clock tree and the timing repair that follows it
tree_inputs  := flow/config.mk flow/tree.tcl flow/post_tree.tcl $(FLOW_SDC) tools/tools.mk
route_inputs := flow/config.mk flow/supply_clearance.tcl flow/global_route.tcl

tree: $(orfs_results)/4_cts.def
global-route: $(orfs_results)/5_1_grt.odb
route: $(orfs_results)/5_route.def
final: $(orfs_results)/6_final.gds

$(FLOW_DIR)/tree.key: $(FLOW_DIR)/place.key FORCE
	$(call content_key,$(FLOW_DIR)/place.key $(tree_inputs))

$(orfs_results)/4_cts.def: $(FLOW_DIR)/tree.key $(orfs_results)/3_place.def
	rm -f $(orfs_results)/[456]_*
	$(orfs) do-cts
	DB_IN=$(orfs_results)/4_cts.odb DEF_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $(orfs_logs)/4_def.log 2>&1
	@grep -A3 "worst slack" $(orfs_reports)/4_tree_timing.rpt | head -8

# global routing, with repair on its wires; detailed routing starts from it
$(FLOW_DIR)/route.key: $(FLOW_DIR)/tree.key FORCE
	$(call content_key,$(FLOW_DIR)/tree.key $(route_inputs))

$(orfs_results)/5_1_grt.odb: $(FLOW_DIR)/route.key $(orfs_results)/4_cts.def
	rm -f $(orfs_results)/[56]_*
	$(orfs) do-grt
	@grep "worst setup" $(orfs_logs)/5_1_grt.log

$(orfs_results)/5_route.def: $(orfs_results)/5_1_grt.odb
	rm -f $(orfs_results)/5_2_* $(orfs_results)/5_3_* $(orfs_results)/5_route.* $(orfs_results)/6_*
	$(orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	DB_IN=$(orfs_results)/5_route.odb DEF_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $(orfs_logs)/5_def.log 2>&1

# extraction, final netlist and the stream with the platform's layer map
$(orfs_results)/6_final.gds: $(orfs_results)/5_route.def
	rm -rf $(eco_dir)
	$(orfs) do-finish do-gds
	@test -s $@

# the last misses, mended on the routed database in two rounds: setup and hold
# in the functional mode, then hold in the shift mode, whose functional inputs
# have no budget to spare. Each round extracts the wires it starts from. The
# functional round takes out no buffers, since in that mode the scan inputs
# are untimed and their hold buffers looked idle; run second, it took out 245,
# the input buffer of a lane port among them, and the shift mode missed hold
# again. The shift round keeps a margin of 8 ps, for the few picoseconds that
# a chip's flat timing can read worse than the block alone. Run last, that
# took 46 buffers on 36 endpoints; 5 ps left lane inputs at +4.9 ps at FF.
eco_dir     := $(FLOW_DIR)/eco
eco_results := $(FLOW_DIR)/orfs/results/asap7/$(FLOW_TOP)/eco
eco_run      = TIMING_SDC=$(1) REPAIR="$(2)" HOLD_MARGIN=$(5) DB_IN=$(3) DB_OUT=$(eco_dir)/$(4).odb DEF_OUT=$(eco_dir)/$(4).def \
               VERILOG_OUT=$(eco_dir)/$(4).v REPORT_OUT=$(eco_dir)/$(4)_timing.rpt \
               SCAN_EN_FREE=1 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" HOLD_AIM_ARGS="$(PNR_HOLD_AIM_ARGS)" \
               $(PNR_RUN) flow/eco.tcl > $(eco_dir)/$(4).log 2>&1 || { tail -30 $(eco_dir)/$(4).log; exit 1; }

eco: $(eco_dir)/$(FLOW_TOP).gds

$(FLOW_DIR)/eco.key: $(FLOW_DIR)/route.key FORCE
	$(call content_key,$(FLOW_DIR)/route.key flow/eco.tcl $(FLOW_SDC) constraints/wasaga_iqc_shift.sdc tools/tools.mk)

$(eco_dir)/func.odb: $(FLOW_DIR)/eco.key $(orfs_results)/6_final.gds
	@mkdir -p $(eco_dir)
	$(call eco_run,$(FLOW_SDC),-skip_buffer_removal,$(orfs_results)/6_final.odb,func,8)
	@grep -A1 "worst slack" $(eco_dir)/func_timing.rpt

$(eco_dir)/$(FLOW_TOP).odb: $(eco_dir)/func.odb
	$(call eco_run,constraints/wasaga_iqc_shift.sdc,-hold,$(eco_dir)/func.odb,$(FLOW_TOP),8)
	@grep -A1 "worst slack" $(eco_dir)/$(FLOW_TOP)_timing.rpt

$(eco_dir)/$(FLOW_TOP).gds: $(eco_dir)/$(FLOW_TOP).odb
	@mkdir -p $(eco_results) $(FLOW_DIR)/orfs/logs/asap7/$(FLOW_TOP)/eco
	cp $(eco_dir)/$(FLOW_TOP).def $(eco_results)/6_final.def
	$(orfs) FLOW_VARIANT=eco do-gds
	cp $(eco_results)/6_final.gds $@

# stable paths of the mended layout, for sign-off and the project's own
# measurements. A file is copied only where it differs, and never in place,
# since a sign-off run may be reading it.
handoff_dir := $(FLOW_DIR)/final

handoff: $(eco_dir)/$(FLOW_TOP).gds
	@mkdir -p $(handoff_dir)
	@for kind in odb def v gds; do \
	  cmp -s $(eco_dir)/$(FLOW_TOP).$$kind $(handoff_dir)/$(FLOW_TOP).$$kind || \
	    { cp $(eco_dir)/$(FLOW_TOP).$$kind $(handoff_dir)/$(FLOW_TOP).$$kind.new && \
	      mv -f $(handoff_dir)/$(FLOW_TOP).$$kind.new $(handoff_dir)/$(FLOW_TOP).$$kind; } || exit 1; \
	done

# slack and electrical checks between layouts, and the whole sign-off
signoff-slack: handoff
	signoff run signoff/$(FLOW_TOP).toml -D flow_dir=$(FLOW_DIR) --only slack,electrical --out build/signoff/slack -j $(FLOW_THREADS)

# the record check compares the figures with runs/signoff.csv; after a change
# that moves them, signoff-record writes the file anew, to be committed
# a run peaked at 12.9 GB on 7 threads; the count is pinned, since a run
# repeats exactly only at a fixed count
SIGNOFF_THREADS ?= 12

signoff-full: handoff
	signoff run signoff/$(FLOW_TOP).toml -D flow_dir=$(FLOW_DIR) --out build/signoff/full -j $(SIGNOFF_THREADS) $(SIGNOFF_BARS)

signoff-record: handoff
	signoff run signoff/$(FLOW_TOP).toml -D flow_dir=$(FLOW_DIR) --out build/signoff/full -j $(SIGNOFF_THREADS) --record

# the release bars: every check and nothing pending
signoff-release: handoff
	signoff run signoff/$(FLOW_TOP).toml -D flow_dir=$(FLOW_DIR) --out build/signoff/release -j $(SIGNOFF_THREADS) --release

# a small picture of the routed layout
route-picture: handoff
	QT_QPA_PLATFORM=offscreen DEF_IN=$(abspath $(handoff_dir)/$(FLOW_TOP).def) IMAGE_OUT=$(abspath runs/wasaga_iqc_route.png) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1
	@test -s runs/wasaga_iqc_route.png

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

# the final routed netlist against the rtl, clock trees, hold buffers and the
# chains as stitched along the tree included
EQUIV_FINAL_NETLIST ?= $(handoff_dir)/$(FLOW_TOP).v
equiv_final_dir := $(abspath $(FLOW_DIR)/equiv_final)

equivalence-final: handoff
	rm -rf $(equiv_final_dir)
	@mkdir -p $(equiv_final_dir)/inputs
	cp $(EQUIV_FINAL_NETLIST) $(equiv_final_dir)/inputs/final.v
	EQUIV_DIR=$(equiv_final_dir) EQUIV_TOP=$(FLOW_TOP) EQUIV_RTL="$(abspath $(rtl_sources))" \
	  EQUIV_NETLIST=$(equiv_final_dir)/inputs/final.v EQUIV_STAGES=$(abspath $(synth_dir)/stages) \
	  EQUIV_CLOCKS="core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3" \
	  $(EQUIV_RUN)

# the same with one register of the final netlist tied low, which must not
# pass; with the registers unpaired the checker ends it undecided (exit 2,
# about 12 minutes on 8 threads), and only exit 0 passes
equiv_final_bad_dir := $(abspath $(FLOW_DIR)/equiv_final_bad)

equivalence-final-bad: handoff tests/cases/equiv/final_register_tied.sed
	rm -rf $(equiv_final_bad_dir)
	@mkdir -p $(equiv_final_bad_dir)/inputs
	sed -f tests/cases/equiv/final_register_tied.sed $(EQUIV_FINAL_NETLIST) > $(equiv_final_bad_dir)/inputs/final.v
	test $$(diff $(EQUIV_FINAL_NETLIST) $(equiv_final_bad_dir)/inputs/final.v | grep -c '^>') -eq 1
	if EQUIV_DIR=$(equiv_final_bad_dir) EQUIV_TOP=$(FLOW_TOP) EQUIV_RTL="$(abspath $(rtl_sources))" \
	  EQUIV_NETLIST=$(equiv_final_bad_dir)/inputs/final.v EQUIV_STAGES=$(abspath $(synth_dir)/stages) \
	  EQUIV_CLOCKS="core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3" \
	  $(EQUIV_RUN) > $(equiv_final_bad_dir)/run.log 2>&1; then \
	  echo "FAIL: the tied register passed the equivalence check"; exit 1; \
	else echo "tied register not passed, as expected: $$(grep -o 'Verdict: [A-Z_ ]*(exit [0-9]*)' $(equiv_final_bad_dir)/run.log)"; fi

# a small picture of the placed layout
layout-picture: $(orfs_results)/3_place.def
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath runs/wasaga_iqc_place.png) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@test -s runs/wasaga_iqc_place.png

flow-clean:
	rm -rf $(FLOW_DIR)
