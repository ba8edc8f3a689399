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
export CORE_WIDTH      = 212.328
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
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place.tcl

export SKIP_REPORT_METRICS = 1
