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
metal_start      = $(spares_layout)

# the router's layers for the touched nets. M1 is a base layer and must stay
# as it is, so the nets start on M2; M7 is the flow's top signal layer, which
# the long lane wires may need to cross the lane strip and the corrector.
METAL_MIN_LAYER := M2
METAL_MAX_LAYER := M7

.PHONY: metal-fix metal-route metal-layout metal-final

metal-fix: $(METAL_DIR)/fix.odb

# the spare layout and its list are named by includes read after this one
$(METAL_DIR)/fix.key: FORCE
	@$(MAKE) --no-print-directory $(spares_layout).gds $(spare_list)
	$(call settings_key,$(spares_layout).odb $(spare_list) metal/fix.tcl,fix)

$(METAL_DIR)/fix.odb: $(METAL_DIR)/fix.key
	DB_IN=$(metal_start).odb SPARE_LIST=$(spare_list) DB_OUT=$@.new DEF_OUT=$(METAL_DIR)/fix.def \
	  USED_OUT=$(METAL_DIR)/used.csv TOUCHED_OUT=$(METAL_DIR)/touched.txt FIGURES_OUT=$(METAL_DIR)/fix.csv \
	  $(PNR_RUN) metal/fix.tcl > $(METAL_DIR)/fix.log 2>&1 || { tail -20 $(METAL_DIR)/fix.log; exit 1; }
	mv $@.new $@
	@grep "core reset taken\|spares used" $(METAL_DIR)/fix.log

$(METAL_DIR)/fix.def $(METAL_DIR)/used.csv $(METAL_DIR)/touched.txt $(METAL_DIR)/fix.csv: $(METAL_DIR)/fix.odb ;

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

# the new paths and nets in both modes at the slow and the fast corner, with
# the parasitics of the sign-off run of the fixed layout
.PHONY: metal-timing

METAL_SPEF_DIR ?= build/signoff/metal_full/parasitics

metal_timing_runs := func_SS func_FF shift_SS shift_FF

metal-timing: $(foreach run,$(metal_timing_runs),$(METAL_DIR)/timing_$(run).rpt)
	@for run in $(metal_timing_runs); do \
	  echo "$$run: $$(head -2 $(METAL_DIR)/timing_$$run.rpt | tr '\n' ' ')"; \
	  awk -F, 'NR > 1 && $$6 != "unconstrained" && $$6 + 0 < setup { setup = $$6 + 0 } \
	           NR > 1 && $$7 != "unconstrained" && $$7 + 0 < hold { hold = $$7 + 0 } \
	           NR > 1 && $$5 + 0 > slew { slew = $$5 + 0; net = $$1 } \
	           BEGIN { setup = 1e9; hold = 1e9 } \
	           END { printf "  new nets: worst setup %.1f ps, worst hold %.1f ps, largest slew %.1f ps (%s)\n", setup, hold, slew, net }' \
	    $(METAL_DIR)/timing_$$run.csv; \
	done

$(METAL_DIR)/timing_%.rpt: $(metal_layout).gds metal/timing.tcl FORCE
	@test -s $(METAL_SPEF_DIR)/$(lastword $(subst _, ,$*)).spef || \
	  { echo "FAIL: $(METAL_SPEF_DIR)/$(lastword $(subst _, ,$*)).spef is missing; the sign-off run of the fixed layout writes it"; exit 1; }
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(FLOW_THREADS) CORNER=$(lastword $(subst _, ,$*)) \
	  TIMING_SDC=constraints/$(FLOW_TOP)_$(firstword $(subst _, ,$*)).sdc DB_IN=$(metal_layout).odb \
	  REPORT_OUT=$@.new SUMMARY_OUT=$(METAL_DIR)/timing_$*.csv SPEF_IN=$(METAL_SPEF_DIR)/$(lastword $(subst _, ,$*)).spef \
	  $(PNR_RUN) metal/timing.tcl > $(METAL_DIR)/timing_$*.log 2>&1 || { tail -30 $(METAL_DIR)/timing_$*.log; exit 1; }
	mv $@.new $@

# the fix's changes against the goals of its configuration, and a copy that
# claims one touched net fewer, which must be refused
.PHONY: metal-changes metal-changes-bad

metal_changes = $(PYTHON_EXE) scripts/metal_changes.py --used $(METAL_DIR)/used.csv --touched $(METAL_DIR)/touched.txt \
  --spare-list $(spare_list) --config signoff/$(FLOW_TOP)_metal.toml

metal-changes: $(METAL_DIR)/fix.odb
	$(metal_changes) --figures $(METAL_DIR)/fix.csv --out $(METAL_DIR)/changes.txt

metal-changes-bad: $(METAL_DIR)/fix.odb
	@mkdir -p $(METAL_DIR)/changes_bad
	awk -F, 'BEGIN { OFS = "," } $$1 == "touched_nets" || $$1 == "tapped" { $$2 -= 1 } { print }' $(METAL_DIR)/fix.csv \
	  > $(METAL_DIR)/changes_bad/fix.csv
	@if $(metal_changes) --figures $(METAL_DIR)/changes_bad/fix.csv --out $(METAL_DIR)/changes_bad/changes.txt \
	     > $(METAL_DIR)/changes_bad/run.log 2>&1; then \
	  echo "FAIL: a fix with one touched net fewer passed"; exit 1; fi
	grep -m 1 "^FAIL: .* touched nets listed, the fix counts" $(METAL_DIR)/changes_bad/run.log

# every net that the fix added or whose wires changed, against the release
# 1.3 def: exactly the touched nets. A clock trunk moved by 36 nm must fail.
.PHONY: metal-changed-nets metal-changed-nets-bad

metal-changed-nets: $(metal_layout).def
	$(PYTHON_EXE) scripts/changed_nets.py --start $(metal_start).def --final $(metal_layout).def \
	  --allowed-list $(METAL_DIR)/touched.txt

metal-changed-nets-bad: $(metal_layout).def tests/cases/spares/move_clock_wire.awk
	@mkdir -p $(METAL_DIR)/changed_nets_bad
	awk -f tests/cases/spares/move_clock_wire.awk $(metal_layout).def > $(METAL_DIR)/changed_nets_bad/$(FLOW_TOP).def
	@if $(PYTHON_EXE) scripts/changed_nets.py --start $(metal_start).def --final $(METAL_DIR)/changed_nets_bad/$(FLOW_TOP).def \
	     --allowed-list $(METAL_DIR)/touched.txt > $(METAL_DIR)/changed_nets_bad/run.log 2>&1; then \
	  echo "FAIL: a moved clock wire passed"; exit 1; fi
	grep -m 1 "^FAIL: clknet_0__010604_ was changed" $(METAL_DIR)/changed_nets_bad/run.log

# the die with the used spares and the new nets highlighted
.PHONY: metal-picture

metal-picture: $(metal_layout).def
	QT_QPA_PLATFORM=offscreen DEF_IN=$(abspath $(metal_layout).def) USED_IN=$(abspath $(METAL_DIR)/used.csv) \
	  IMAGE_OUT=$(abspath runs/wasaga_iqc_metal.png) \
	  openroad -gui -no_init -no_splash -exit metal/picture.tcl > $(METAL_DIR)/picture.log 2>&1
	@test -s runs/wasaga_iqc_metal.png
