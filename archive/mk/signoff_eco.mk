eco_layout      := $(eco_final_dir)/$(FLOW_TOP)
eco_signoff_dir := build/signoff/eco_full
eco_spef_dir    := $(eco_signoff_dir)/parasitics
eco_signoff     := signoff run signoff/$(FLOW_TOP)_eco.toml -D flow_dir=$(FLOW_DIR) -D eco_dir=$(ECO_DIR) -j $(FLOW_THREADS)

.PHONY: signoff-eco-full signoff-eco-record signoff-eco-release eco-scan-shift eco-own-checks eco-views
.PHONY: eco-check-views eco-check-handoff-sdc eco-check-model-arcs eco-grid-trial eco-lef-pins eco-lef-pins-bad

# sign-off of the ECO with its own configuration
signoff-eco-full: $(eco_layout).gds $(eco_netlist)
	$(eco_signoff) --out $(eco_signoff_dir) $(SIGNOFF_BARS)

signoff-eco-record: $(eco_layout).gds $(eco_netlist)
	$(eco_signoff) --out $(eco_signoff_dir) --record

signoff-eco-release: $(eco_layout).gds $(eco_netlist)
	$(eco_signoff) --out build/signoff/eco_release --release

# every chain of the ECO netlist; the ECO leaves the chains as the tree stage
# stitched them, so the release's chain table applies
eco-scan-shift: $(eco_layout).gds
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(eco_layout).odb SCAN_DIR=$(ECO_DIR)/scan \
	  SCAN_CHAINS=$(orfs_results)/4_scan_chains.txt

# the own checks with the parasitics of the ECO's sign-off run, its final
# netlist and the patched rtl
eco_checks_vars := CHECKS_DIR=$(ECO_DIR)/checks CHECKS_DEF=$(eco_layout).def CHECKS_NETLIST=$(eco_layout).v \
  CHECKS_SPEF_DIR=$(eco_spef_dir) CHECKS_RTL="$(eco_rtl)" \
  DATAPATH_RTL=$(ECO_SRC)/rtl DATAPATH_UNIT=$(ECO_SRC)/tests/unit/datapath DATAPATH_BUILD=$(ECO_DIR)/datapath

eco-own-checks: $(eco_layout).gds $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory own-checks $(eco_checks_vars)

# hand-off views of the ECO layout and their checks
eco_views_dir   := $(ECO_DIR)/views
eco_views_work  := $(ECO_DIR)/views_work
eco_views_vars  := views_layout=$(eco_final_dir) views_dir=$(eco_views_dir) views_work=$(eco_views_work) \
  handoff_sdc_layout=$(eco_layout).def HANDOFF_SDC_DIR=$(ECO_DIR)/handoff_sdc HANDOFF_SDC_SPEF=$(eco_spef_dir) \
  ARCS_DIR=$(ECO_DIR)/model_arcs GRID_DIR=$(ECO_DIR)/grid_trial \
  grid_present=$(eco_views_work)/$(FLOW_TOP)_written.lef grid_opened=$(eco_views_dir)/$(FLOW_TOP).lef

eco-views: $(eco_layout).gds
	$(MAKE) --no-print-directory view-files $(eco_views_vars)

eco-check-views: $(eco_layout).gds
	$(MAKE) --no-print-directory check-views $(eco_views_vars)

eco-check-handoff-sdc: $(eco_layout).gds
	$(MAKE) --no-print-directory check-handoff-sdc $(eco_views_vars)

eco-check-model-arcs:
	$(MAKE) --no-print-directory check-model-arcs $(eco_views_vars)

eco-grid-trial: $(eco_layout).gds
	$(MAKE) --no-print-directory grid-trial $(eco_views_vars)

# the ECO keeps every pin, so its abstract must have the pins of release 1.1's
release_lef := $(FLOW_DIR)/views/$(FLOW_TOP).lef
eco_lef     := $(eco_views_dir)/$(FLOW_TOP).lef

eco-lef-pins: $(eco_layout).gds
	$(MAKE) --no-print-directory $(release_lef)
	$(MAKE) --no-print-directory $(eco_lef) $(eco_views_vars)
	$(PYTHON_EXE) scripts/compare_lef_pins.py --reference $(release_lef) --lef $(eco_lef) --macro $(FLOW_TOP)

# a copy of the ECO abstract with out_valid moved up by 0.864 um must be refused
eco_pins_bad := $(ECO_DIR)/lef_pins_bad

eco-lef-pins-bad: tests/cases/lef_pins/out_valid_moved.sed
	@for file in $(release_lef) $(eco_lef); do \
	  test -s $$file || { echo "FAIL: $$file is missing, make eco-lef-pins writes it"; exit 1; }; \
	done
	@mkdir -p $(eco_pins_bad)
	sed -f $< $(eco_lef) > $(eco_pins_bad)/$(FLOW_TOP).lef
	test $$(diff $(eco_lef) $(eco_pins_bad)/$(FLOW_TOP).lef | grep -c '^>') -eq 1
	@if $(PYTHON_EXE) scripts/compare_lef_pins.py --reference $(release_lef) --lef $(eco_pins_bad)/$(FLOW_TOP).lef \
	     --macro $(FLOW_TOP) > $(eco_pins_bad)/compare.log 2>&1; then \
	  echo "FAIL: the moved pin passed the comparison"; exit 1; \
	fi; \
	grep -m 1 '^FAIL pin out_valid: shapes' $(eco_pins_bad)/compare.log \
	  || { echo "FAIL: refused for another reason"; cat $(eco_pins_bad)/compare.log; exit 1; }; \
	tail -n 1 $(eco_pins_bad)/compare.log

# the bad inputs of the views checks, on the ECO's views
.PHONY: eco-test-views eco-test-check-handoff-sdc eco-test-handoff-sdc

eco-test-views:
	$(MAKE) --no-print-directory test-views $(eco_views_vars)

eco-test-check-handoff-sdc:
	$(MAKE) --no-print-directory test-check-handoff-sdc $(eco_views_vars)

eco-test-handoff-sdc:
	$(MAKE) --no-print-directory test-handoff-sdc $(eco_views_vars)

.PHONY: eco-grid-trial-bad

eco-grid-trial-bad:
	$(MAKE) --no-print-directory grid-trial-bad $(eco_views_vars)
