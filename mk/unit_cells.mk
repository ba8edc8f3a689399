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
