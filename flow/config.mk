export PROJECT_DIR     := $(realpath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME     = wasaga_iqc
export DESIGN_NICKNAME = wasaga_iqc
export PLATFORM        = asap7

# netlist and constraints
export VERILOG_FILES   = $(SYNTH_NETLIST_FILES)
export SDC_FILE        = $(PROJECT_DIR)/constraints/wasaga_iqc_func.sdc
export SCAN_EN_FREE    = 1

# libraries: lvt gives flops and clock buffers, slvt is for repair
export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIB)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export CORNER          = WC
# the platform sets this list after the design, so it is overridden here
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*

# floorplan: core and die in um, derived in the floorplan run record
export CORE_WIDTH      = 211.842
export CORE_HEIGHT     = 142.56
export CORE_MARGIN_X   = 2.16
export CORE_MARGIN_Y   = 2.16
export DIE_AREA        = $(shell awk 'BEGIN { printf "0 0 %.3f %.3f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y) }')
export CORE_AREA       = $(shell awk 'BEGIN { printf "%.3f %.3f %.3f %.3f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), $(CORE_WIDTH) + $(CORE_MARGIN_X), $(CORE_HEIGHT) + $(CORE_MARGIN_Y) }')
export SRAM_CHANNEL    = 12.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export MACRO_PLACE_HALO  = 2.0 2.0
export TAP_DISTANCE    = 25

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/grid.tcl

# routing layers: m8 and m9 belong to the chip's grid
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY       = 0.65
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# the placer weights nets by timing but changes no cell. Its own repair ran at
# an overflow near 0.3, where the wires are still guesses, and left 2,735
# buffers and 47 cells that drive nothing; repair follows the legal placement.
export GPL_KEEP_OVERFLOW = 0

export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place.tcl

# spare cells take their sites and scan chains are stitched by location once
# the cells have places. The pins are placed with the floorplan, so the flow
# skips its placement without pins and the first placement is the one with them.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl

# the constraints again once the tree stands, under a name that outlives the floorplan
export TIMING_SDC          = $(SDC_FILE)

# clock tree: lvt buffers, clock wires estimated on m5, sram clock pins early.
# TREE_ARGS holds the router's own options for the builder, from the tool include.
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS            = -buf_list {$(CTS_BUF_LIST)} $(TREE_ARGS)
export PRE_CTS_TCL         = $(PROJECT_DIR)/flow/tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(PROJECT_DIR)/flow/post_tree.tcl

# timing repair, in ps; hold is repaired at both corners of the session
export SETUP_SLACK_MARGIN  = 5
export HOLD_SLACK_MARGIN   = 8
export TNS_END_PERCENT     = 100

# routing. The hook repairs the global-route wires for the limits and setup
# alone: on these wires the long nets of the gated trees read later than they
# extract, and hold repair here padded some 400 register inputs that the
# routed layout does not need. Hold is repaired after the tree and in the ECO.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/supply_clearance.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

export SKIP_REPORT_METRICS = 1
