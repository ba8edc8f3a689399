# synthesis of the patched rtl of revision 0x03, which the equivalence checks
# compare with the fixed layout
metal_synth_dir := $(METAL_DIR)/synth
metal_netlist   := $(metal_synth_dir)/$(FLOW_TOP).v

.PHONY: metal-synth

metal-synth: $(metal_netlist)

$(METAL_DIR)/synth.key: $(METAL_SRC)/design.json FORCE
	$(call content_key,$(metal_rtl) $(FLOW_SDC) tools/synth.tcl)

$(metal_netlist): $(METAL_DIR)/synth.key
	@mkdir -p $(metal_synth_dir)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(metal_rtl)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_OUT_DIR=$(metal_synth_dir) SYNTH_THREADS=$(FLOW_THREADS) \
	  $(SYNTH_RUN) > $(metal_synth_dir)/synth.log 2>&1 || { tail -30 $(metal_synth_dir)/synth.log; exit 1; }
	@test -s $@

# the fix in spare cells of the release 1.3 layout, chosen from its spare list
metal_final_dir := $(METAL_DIR)/final
metal_layout    := $(metal_final_dir)/$(FLOW_TOP)
metal_start     := $(spares_layout)

# the router's layers for the touched nets. M1 is a base layer and must stay
# as it is, so the nets start on M2; M7 is the flow's top signal layer, which
# the long lane wires may need to cross the lane strip and the corrector.
METAL_MIN_LAYER := M2
METAL_MAX_LAYER := M7

.PHONY: metal-fix metal-route metal-layout metal-final

metal-fix: $(METAL_DIR)/fix.odb

$(METAL_DIR)/fix.key: $(spares_layout).gds $(spare_list) FORCE
	$(call settings_key,$(spares_layout).odb $(spare_list) metal/fix.tcl,fix)

$(METAL_DIR)/fix.odb: $(METAL_DIR)/fix.key
	DB_IN=$(metal_start).odb SPARE_LIST=$(spare_list) DB_OUT=$@.new DEF_OUT=$(METAL_DIR)/fix.def \
	  USED_OUT=$(METAL_DIR)/used.csv TOUCHED_OUT=$(METAL_DIR)/touched.txt FIGURES_OUT=$(METAL_DIR)/fix.csv \
	  $(PNR_RUN) metal/fix.tcl > $(METAL_DIR)/fix.log 2>&1 || { tail -20 $(METAL_DIR)/fix.log; exit 1; }
	mv $@.new $@
	@grep "FIX-001[57]" $(METAL_DIR)/fix.log

# the touched nets alone, every other net held as special wiring in a scratch session
metal-route: $(METAL_DIR)/route.def

$(METAL_DIR)/route.key: $(METAL_DIR)/fix.key FORCE
	$(call settings_key,$(METAL_DIR)/fix.key metal/route.tcl,layers $(METAL_MIN_LAYER) $(METAL_MAX_LAYER) threads $(FLOW_THREADS))

$(METAL_DIR)/route.def: $(METAL_DIR)/route.key $(METAL_DIR)/fix.odb
	THREADS=$(FLOW_THREADS) LEF_FILES="$(spares_lefs)" MIN_ROUTING_LAYER=$(METAL_MIN_LAYER) MAX_ROUTING_LAYER=$(METAL_MAX_LAYER) \
	  DEF_IN=$(METAL_DIR)/fix.def TOUCHED_IN=$(METAL_DIR)/touched.txt DEF_OUT=$@.new DRC_OUT=$(METAL_DIR)/route_drc.rpt \
	  $(PNR_RUN) metal/route.tcl > $(METAL_DIR)/route.log 2>&1 || { tail -20 $(METAL_DIR)/route.log; exit 1; }
	@if test -s $(METAL_DIR)/route_drc.rpt; then echo "FAIL: the touched nets left violations"; head -20 $(METAL_DIR)/route_drc.rpt; exit 1; fi
	mv $@.new $@

# the touched nets' wires spliced into the fix's def, which keeps every other wire
metal-layout: $(METAL_DIR)/layout.odb

$(METAL_DIR)/layout.key: $(METAL_DIR)/route.key FORCE
	$(call settings_key,$(METAL_DIR)/route.key scripts/splice_nets.py metal/finish.tcl,finish)

$(METAL_DIR)/layout.odb: $(METAL_DIR)/layout.key $(METAL_DIR)/route.def
	$(PYTHON_EXE) scripts/splice_nets.py --placed $(METAL_DIR)/fix.def --routed $(METAL_DIR)/route.def \
	  --net-list $(METAL_DIR)/touched.txt --out $(METAL_DIR)/layout.def
	LEF_FILES="$(spares_lefs)" DEF_IN=$(METAL_DIR)/layout.def DB_OUT=$@.new VERILOG_OUT=$(METAL_DIR)/layout.v \
	  TOUCHED_IN=$(METAL_DIR)/touched.txt WIRES_OUT=$(METAL_DIR)/new_nets.csv \
	  $(PNR_RUN) metal/finish.tcl > $(METAL_DIR)/finish.log 2>&1 || { tail -20 $(METAL_DIR)/finish.log; exit 1; }
	mv $@.new $@

# the stream, with the flow's layer map and the def in the flow's results
metal_variant_dir := $(FLOW_DIR)/orfs/results/asap7/$(FLOW_TOP)/metal

metal-final: $(metal_layout).gds

$(metal_layout).gds: $(METAL_DIR)/layout.odb
	@mkdir -p $(metal_variant_dir) $(FLOW_DIR)/orfs/logs/asap7/$(FLOW_TOP)/metal $(metal_final_dir)
	cp $(METAL_DIR)/layout.def $(metal_variant_dir)/6_final.def
	$(orfs) FLOW_VARIANT=metal do-gds
	@for kind in odb def v; do cmp -s $(METAL_DIR)/layout.$$kind $(metal_layout).$$kind || \
	  cp $(METAL_DIR)/layout.$$kind $(metal_layout).$$kind || exit 1; done
	cp $(metal_variant_dir)/6_final.gds $@.new
	mv $@.new $@

$(metal_layout).odb $(metal_layout).def $(metal_layout).v: $(metal_layout).gds ;
