spares_signoff_dir := build/signoff/spares_full
spares_spef_dir    := $(spares_signoff_dir)/parasitics
spares_signoff     := signoff run signoff/$(FLOW_TOP)_spares.toml -D eco_dir=$(ECO_DIR) -D spares_dir=$(SPARES_DIR) -j $(FLOW_THREADS)

.PHONY: signoff-spares-full signoff-spares-record signoff-spares-release signoff-spares-function
.PHONY: spares-equivalence spares-scan-shift spares-own-checks

# sign-off of the spare layout with its own configuration
signoff-spares-full: $(spares_layout).gds $(eco_netlist)
	$(spares_signoff) --out $(spares_signoff_dir) $(SIGNOFF_BARS)

signoff-spares-record: $(spares_layout).gds $(eco_netlist)
	$(spares_signoff) --out $(spares_signoff_dir) --record

signoff-spares-release: $(spares_layout).gds $(eco_netlist)
	$(spares_signoff) --out build/signoff/spares_release --release

# lock and design of the spare configuration, which read no layout
signoff-spares-function: $(ECO_SRC)/design.json
	signoff run signoff/$(FLOW_TOP)_spares.toml --only lock,design -j 4 --out build/signoff/spares_function

# the final netlist of the spare layout against the patched rtl, scan held
# off; the spares drive nothing, so the proof is the ECO's
spares_equiv_dir := $(abspath $(SPARES_DIR)/equiv)

spares-equivalence: $(spares_layout).gds $(eco_netlist)
	rm -rf $(spares_equiv_dir)
	@mkdir -p $(spares_equiv_dir)/inputs
	cp $(spares_layout).v $(spares_equiv_dir)/inputs/final.v
	EQUIV_DIR=$(spares_equiv_dir) EQUIV_TOP=$(FLOW_TOP) EQUIV_RTL="$(abspath $(eco_rtl))" \
	  EQUIV_NETLIST=$(spares_equiv_dir)/inputs/final.v EQUIV_STAGES=$(abspath $(eco_synth_dir)/stages) \
	  EQUIV_CLOCKS="core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3" \
	  $(EQUIV_RUN)

# every chain of the spare layout; no spare is a flop, so the chains are
# still those that the tree stage stitched
spares-scan-shift: $(spares_layout).gds
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(spares_layout).odb SCAN_DIR=$(SPARES_DIR)/scan \
	  SCAN_CHAINS=$(orfs_results)/4_scan_chains.txt

# the own checks with the parasitics of the spare layout's sign-off run, its
# final netlist and the patched rtl
spares_checks_vars := CHECKS_DIR=$(SPARES_DIR)/own_checks CHECKS_DEF=$(spares_layout).def \
  CHECKS_NETLIST=$(spares_layout).v CHECKS_SPEF_DIR=$(spares_spef_dir) CHECKS_RTL="$(eco_rtl)" \
  DATAPATH_RTL=$(ECO_SRC)/rtl DATAPATH_UNIT=$(ECO_SRC)/tests/unit/datapath DATAPATH_BUILD=$(SPARES_DIR)/datapath

spares-own-checks: $(spares_layout).gds $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory own-checks $(spares_checks_vars)

# hand-off views of the spare layout and their checks
spares_views_dir  := $(SPARES_DIR)/views
spares_views_work := $(SPARES_DIR)/views_work
spares_views_vars := views_layout=$(spares_final_dir) views_dir=$(spares_views_dir) views_work=$(spares_views_work) \
  handoff_sdc_layout=$(spares_layout).def HANDOFF_SDC_DIR=$(SPARES_DIR)/handoff_sdc HANDOFF_SDC_SPEF=$(spares_spef_dir) \
  ARCS_DIR=$(SPARES_DIR)/model_arcs GRID_DIR=$(SPARES_DIR)/grid_trial \
  grid_present=$(spares_views_work)/$(FLOW_TOP)_written.lef grid_opened=$(spares_views_dir)/$(FLOW_TOP).lef

.PHONY: spares-views spares-check-views spares-check-handoff-sdc spares-check-model-arcs spares-grid-trial

spares-views: $(spares_layout).gds
	$(MAKE) --no-print-directory view-files $(spares_views_vars)

spares-check-views: $(spares_layout).gds
	$(MAKE) --no-print-directory check-views $(spares_views_vars)

spares-check-handoff-sdc: $(spares_layout).gds
	$(MAKE) --no-print-directory check-handoff-sdc $(spares_views_vars)

spares-check-model-arcs:
	$(MAKE) --no-print-directory check-model-arcs $(spares_views_vars)

spares-grid-trial: $(spares_layout).gds
	$(MAKE) --no-print-directory grid-trial $(spares_views_vars)

# the spares add no pin, so the abstract must have the pins of release 1.1's
spares_lef := $(spares_views_dir)/$(FLOW_TOP).lef

.PHONY: spares-lef-pins spares-lef-pins-bad

spares-lef-pins: $(spares_layout).gds
	$(MAKE) --no-print-directory $(release_lef)
	$(MAKE) --no-print-directory $(spares_lef) $(spares_views_vars)
	$(PYTHON_EXE) scripts/compare_lef_pins.py --reference $(release_lef) --lef $(spares_lef) --macro $(FLOW_TOP)

# a copy of the spare abstract with out_valid moved up by 0.864 um must be refused
spares_pins_bad := $(SPARES_DIR)/lef_pins_bad

spares-lef-pins-bad: tests/cases/lef_pins/out_valid_moved.sed
	@for file in $(release_lef) $(spares_lef); do \
	  test -s $$file || { echo "FAIL: $$file is missing, make spares-lef-pins writes it"; exit 1; }; \
	done
	@mkdir -p $(spares_pins_bad)
	sed -f $< $(spares_lef) > $(spares_pins_bad)/$(FLOW_TOP).lef
	test $$(diff $(spares_lef) $(spares_pins_bad)/$(FLOW_TOP).lef | grep -c '^>') -eq 1
	@if $(PYTHON_EXE) scripts/compare_lef_pins.py --reference $(release_lef) --lef $(spares_pins_bad)/$(FLOW_TOP).lef \
	     --macro $(FLOW_TOP) > $(spares_pins_bad)/compare.log 2>&1; then \
	  echo "FAIL: the moved pin passed the comparison"; exit 1; \
	fi; \
	grep -m 1 '^FAIL pin out_valid: shapes' $(spares_pins_bad)/compare.log \
	  || { echo "FAIL: refused for another reason"; cat $(spares_pins_bad)/compare.log; exit 1; }; \
	tail -n 1 $(spares_pins_bad)/compare.log

# the bad inputs of the views checks, on the spare layout's views
.PHONY: spares-test-views spares-test-check-handoff-sdc spares-test-handoff-sdc spares-test-model-arcs spares-grid-trial-bad

spares-test-views:
	$(MAKE) --no-print-directory test-views $(spares_views_vars)

spares-test-check-handoff-sdc:
	$(MAKE) --no-print-directory test-check-handoff-sdc $(spares_views_vars)

spares-test-handoff-sdc:
	$(MAKE) --no-print-directory test-handoff-sdc $(spares_views_vars)

spares-test-model-arcs:
	$(MAKE) --no-print-directory test-model-arcs $(spares_views_vars)

spares-grid-trial-bad:
	$(MAKE) --no-print-directory grid-trial-bad $(spares_views_vars)
