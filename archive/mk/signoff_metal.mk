metal_signoff_dir := build/signoff/metal_full
metal_spef_dir    := $(metal_signoff_dir)/parasitics
metal_signoff     := signoff run signoff/$(FLOW_TOP)_metal.toml -D spares_dir=$(SPARES_DIR) -D metal_dir=$(METAL_DIR) -j $(FLOW_THREADS)

.PHONY: signoff-metal-full signoff-metal-record signoff-metal-release signoff-metal-function
.PHONY: metal-equivalence metal-scan-shift metal-own-checks

# sign-off of the fixed layout with its own configuration
signoff-metal-full: $(metal_layout).gds $(metal_netlist)
	$(metal_signoff) --out $(metal_signoff_dir) $(SIGNOFF_BARS)

signoff-metal-record: $(metal_layout).gds $(metal_netlist)
	$(metal_signoff) --out $(metal_signoff_dir) --record

signoff-metal-release: $(metal_layout).gds $(metal_netlist)
	$(metal_signoff) --out build/signoff/metal_release --release

# lock and design of the fix's configuration, which read no layout
signoff-metal-function: $(METAL_SRC)/design.json
	signoff run signoff/$(FLOW_TOP)_metal.toml --only lock,design -j 4 --out build/signoff/metal_function

# the final netlist of the fix against the patched rtl of revision 0x03, scan
# held off, with the stages of its own synthesis
metal_equiv_dir := $(abspath $(METAL_DIR)/equiv)

metal-equivalence: $(metal_layout).gds $(metal_netlist)
	rm -rf $(metal_equiv_dir)
	@mkdir -p $(metal_equiv_dir)/inputs
	cp $(metal_layout).v $(metal_equiv_dir)/inputs/final.v
	EQUIV_DIR=$(metal_equiv_dir) EQUIV_TOP=$(FLOW_TOP) EQUIV_RTL="$(abspath $(metal_rtl))" \
	  EQUIV_NETLIST=$(metal_equiv_dir)/inputs/final.v EQUIV_STAGES=$(abspath $(METAL_DIR)/synth/stages) \
	  EQUIV_CLOCKS="core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3" \
	  $(EQUIV_RUN)

# every chain of the fixed layout; the fix adds no flop and its gates sit
# ahead of the scan multiplexers, so the chains are still those that the tree
# stage stitched
metal-scan-shift: $(metal_layout).gds
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(metal_layout).odb SCAN_DIR=$(METAL_DIR)/scan \
	  SCAN_CHAINS=$(orfs_results)/4_scan_chains.txt

# the own checks with the parasitics of the fix's sign-off run, its final
# netlist and the patched rtl
metal_checks_vars := CHECKS_DIR=$(METAL_DIR)/own_checks CHECKS_DEF=$(metal_layout).def \
  CHECKS_NETLIST=$(metal_layout).v CHECKS_SPEF_DIR=$(metal_spef_dir) CHECKS_RTL="$(metal_rtl)" \
  DATAPATH_RTL=$(METAL_SRC)/rtl DATAPATH_UNIT=$(METAL_SRC)/tests/unit/datapath DATAPATH_BUILD=$(METAL_DIR)/datapath

metal-own-checks: $(metal_layout).gds $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory own-checks $(metal_checks_vars)

# hand-off views of the fixed layout and their checks
metal_views_dir  := $(METAL_DIR)/views
metal_views_work := $(METAL_DIR)/views_work
metal_views_vars := views_layout=$(metal_final_dir) views_dir=$(metal_views_dir) views_work=$(metal_views_work) \
  handoff_sdc_layout=$(metal_layout).def HANDOFF_SDC_DIR=$(METAL_DIR)/handoff_sdc HANDOFF_SDC_SPEF=$(metal_spef_dir) \
  ARCS_DIR=$(METAL_DIR)/model_arcs GRID_DIR=$(METAL_DIR)/grid_trial \
  grid_present=$(metal_views_work)/$(FLOW_TOP)_written.lef grid_opened=$(metal_views_dir)/$(FLOW_TOP).lef

.PHONY: metal-views metal-check-views metal-check-handoff-sdc metal-check-model-arcs metal-grid-trial

metal-views: $(metal_layout).gds
	$(MAKE) --no-print-directory view-files $(metal_views_vars)

metal-check-views: $(metal_layout).gds
	$(MAKE) --no-print-directory check-views $(metal_views_vars)

metal-check-handoff-sdc: $(metal_layout).gds
	$(MAKE) --no-print-directory check-handoff-sdc $(metal_views_vars)

metal-check-model-arcs:
	$(MAKE) --no-print-directory check-model-arcs $(metal_views_vars)

metal-grid-trial: $(metal_layout).gds
	$(MAKE) --no-print-directory grid-trial $(metal_views_vars)

# the fix changes only metal and vias inside the core, so the abstract must
# have the pins of release 1.1's
metal_lef := $(metal_views_dir)/$(FLOW_TOP).lef

.PHONY: metal-lef-pins metal-lef-pins-bad

metal-lef-pins: $(metal_layout).gds
	$(MAKE) --no-print-directory $(release_lef)
	$(MAKE) --no-print-directory $(metal_lef) $(metal_views_vars)
	$(PYTHON_EXE) scripts/compare_lef_pins.py --reference $(release_lef) --lef $(metal_lef) --macro $(FLOW_TOP)

# a copy of the fixed layout's abstract with out_valid moved up by 0.864 um
# must be refused
metal_pins_bad := $(METAL_DIR)/lef_pins_bad

metal-lef-pins-bad: tests/cases/lef_pins/out_valid_moved.sed
	@for file in $(release_lef) $(metal_lef); do \
	  test -s $$file || { echo "FAIL: $$file is missing, make metal-lef-pins writes it"; exit 1; }; \
	done
	@mkdir -p $(metal_pins_bad)
	sed -f $< $(metal_lef) > $(metal_pins_bad)/$(FLOW_TOP).lef
	test $$(diff $(metal_lef) $(metal_pins_bad)/$(FLOW_TOP).lef | grep -c '^>') -eq 1
	@if $(PYTHON_EXE) scripts/compare_lef_pins.py --reference $(release_lef) --lef $(metal_pins_bad)/$(FLOW_TOP).lef \
	     --macro $(FLOW_TOP) > $(metal_pins_bad)/compare.log 2>&1; then \
	  echo "FAIL: the moved pin passed the comparison"; exit 1; \
	fi; \
	grep -m 1 '^FAIL pin out_valid: shapes' $(metal_pins_bad)/compare.log \
	  || { echo "FAIL: refused for another reason"; cat $(metal_pins_bad)/compare.log; exit 1; }; \
	tail -n 1 $(metal_pins_bad)/compare.log

# the bad inputs of the views checks, on the fixed layout's views
.PHONY: metal-test-views metal-test-check-handoff-sdc metal-test-handoff-sdc metal-test-model-arcs metal-grid-trial-bad

metal-test-views:
	$(MAKE) --no-print-directory test-views $(metal_views_vars)

metal-test-check-handoff-sdc:
	$(MAKE) --no-print-directory test-check-handoff-sdc $(metal_views_vars)

metal-test-handoff-sdc:
	$(MAKE) --no-print-directory test-handoff-sdc $(metal_views_vars)

metal-test-model-arcs:
	$(MAKE) --no-print-directory test-model-arcs $(metal_views_vars)

metal-grid-trial-bad:
	$(MAKE) --no-print-directory grid-trial-bad $(metal_views_vars)
