UNIT_CELLS_DIR  ?= build/size
unit_cells_kit  := $(FLOW_HOME)/platforms/asap7
UNIT_CELLS_KIT  ?= --lef $(unit_cells_kit)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   --lef $(unit_cells_kit)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   --lef $(unit_cells_kit)/lef/fakeram_256x64.lef \
                   --liberty $(unit_cells_kit)/lib/NLDM/fakeram_256x64.lib

# the final layout is the one whose cells sign-off counts as placed
unit_cells_synthesized    = $(FLOW_DIR)/synth/$(FLOW_TOP).v
unit_cells_placed         = $(FLOW_DIR)/final/$(FLOW_TOP).v
unit_cells_layout         = $(FLOW_DIR)/final/$(FLOW_TOP).def
UNIT_CELLS_TAPS_NETLIST  ?= $(FLOW_DIR)/taps/4/$(FLOW_TOP).v

unit_cells_run = $(PYTHON_EXE) scripts/unit_cells.py $(UNIT_CELLS_KIT)

.PHONY: unit-cells unit-cells-taps test-unit-cells

# the netlists as built are read, never remade here
unit-cells:
	@for file in $(unit_cells_synthesized) $(unit_cells_placed) $(unit_cells_layout); do \
	  test -s $$file || { echo "FAIL: $$file is missing, make synth and make handoff write it"; exit 1; }; \
	done
	@mkdir -p $(UNIT_CELLS_DIR)/cells
	$(unit_cells_run) --netlist synthesized=$(unit_cells_synthesized) --netlist placed=$(unit_cells_placed) \
	  --def placed=$(unit_cells_layout) --names-from synthesized --cells-dir $(UNIT_CELLS_DIR)/cells \
	  --csv $(UNIT_CELLS_DIR)/unit_cells.csv --text $(UNIT_CELLS_DIR)/unit_cells.txt

# the planned tap count beside the frozen one; make synth-taps writes its netlist
unit-cells-taps: $(UNIT_CELLS_TAPS_NETLIST)
	@test -s $(unit_cells_synthesized) || { echo "FAIL: $(unit_cells_synthesized) is missing, make synth writes it"; exit 1; }
	@mkdir -p $(UNIT_CELLS_DIR)
	$(unit_cells_run) --netlist taps4=$(UNIT_CELLS_TAPS_NETLIST) --netlist taps3=$(unit_cells_synthesized) \
	  --csv $(UNIT_CELLS_DIR)/unit_cells_taps.csv --text $(UNIT_CELLS_DIR)/unit_cells_taps.txt

# the script must refuse stripped register names, unknown units and other faults
test-unit-cells:
	PYTHON_EXE=$(PYTHON_EXE) UNIT_CELLS_KIT="$(UNIT_CELLS_KIT)" \
	  tests/size/test_unit_cells.sh $(UNIT_CELLS_DIR)/test $(unit_cells_synthesized)

# the solver by part at the frozen and the largest tap count, with the unit
# table that its total must equal
solver_parts_taps6 = $(FLOW_DIR)/taps/6/$(FLOW_TOP).v
SOLVER_PARTS_LABEL ?= flops

.PHONY: solver-parts solver-parts-compare

solver-parts: $(unit_cells_synthesized) $(solver_parts_taps6)
	@mkdir -p $(UNIT_CELLS_DIR)/parts
	$(unit_cells_run) --netlist $(SOLVER_PARTS_LABEL)3=$(unit_cells_synthesized) \
	  --netlist $(SOLVER_PARTS_LABEL)6=$(solver_parts_taps6) \
	  --csv $(UNIT_CELLS_DIR)/solver_units.csv --text $(UNIT_CELLS_DIR)/solver_units.txt
	$(unit_cells_run) --netlist $(SOLVER_PARTS_LABEL)3=$(unit_cells_synthesized) \
	  --netlist $(SOLVER_PARTS_LABEL)6=$(solver_parts_taps6) --parts solver --cells-dir $(UNIT_CELLS_DIR)/parts \
	  --csv $(UNIT_CELLS_DIR)/solver_parts.csv --text $(UNIT_CELLS_DIR)/solver_parts.txt

# the rtl/ and design.json of another design, copied into SOLVER_COMPARE_DIR,
# are synthesized the same way at T = 3 and 6 and split beside this one
SOLVER_COMPARE_DIR   ?= build/compare
SOLVER_COMPARE_LABEL ?= sram
compare_flow   := $(FLOW_DIR)/compare
compare_json   := $(SOLVER_COMPARE_DIR)/design.json
compare_listed  = $(addprefix $(SOLVER_COMPARE_DIR)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(compare_json)"))["files"]))'))
compare_rtl     = $(compare_listed) $(filter-out $(compare_listed),$(sort $(wildcard $(SOLVER_COMPARE_DIR)/rtl/*.sv)))
compare_package = $(SOLVER_COMPARE_DIR)/rtl/wiq_pkg.sv

$(compare_flow)/%/$(FLOW_TOP).v: $(compare_json) $(wildcard $(SOLVER_COMPARE_DIR)/rtl/*.sv) $(FLOW_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $(compare_package) > $(@D)/wiq_pkg.sv
	grep -q "localparam int TAPS = $*;" $(@D)/wiq_pkg.sv
	SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(@D)/wiq_pkg.sv $(filter-out $(compare_package),$(compare_rtl))" \
	  SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(FLOW_THREADS) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

$(compare_json):
	@echo "FAIL: $@ is missing; copy the other design's rtl/ and design.json into $(SOLVER_COMPARE_DIR)"; exit 1

solver-parts-compare: $(unit_cells_synthesized) $(solver_parts_taps6) $(compare_flow)/3/$(FLOW_TOP).v $(compare_flow)/6/$(FLOW_TOP).v
	@mkdir -p $(UNIT_CELLS_DIR)/parts
	$(unit_cells_run) --netlist $(SOLVER_PARTS_LABEL)3=$(unit_cells_synthesized) \
	  --netlist $(SOLVER_COMPARE_LABEL)3=$(compare_flow)/3/$(FLOW_TOP).v \
	  --netlist $(SOLVER_PARTS_LABEL)6=$(solver_parts_taps6) --netlist $(SOLVER_COMPARE_LABEL)6=$(compare_flow)/6/$(FLOW_TOP).v \
	  --csv $(UNIT_CELLS_DIR)/solver_units_compare.csv --text $(UNIT_CELLS_DIR)/solver_units_compare.txt
	$(unit_cells_run) --netlist $(SOLVER_PARTS_LABEL)3=$(unit_cells_synthesized) \
	  --netlist $(SOLVER_COMPARE_LABEL)3=$(compare_flow)/3/$(FLOW_TOP).v \
	  --netlist $(SOLVER_PARTS_LABEL)6=$(solver_parts_taps6) --netlist $(SOLVER_COMPARE_LABEL)6=$(compare_flow)/6/$(FLOW_TOP).v \
	  --parts solver --cells-dir $(UNIT_CELLS_DIR)/parts \
	  --csv $(UNIT_CELLS_DIR)/solver_parts_compare.csv --text $(UNIT_CELLS_DIR)/solver_parts_compare.txt
