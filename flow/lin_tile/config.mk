# lin_tile flow settings

# Design
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PLATFORM = asap7
export DESIGN_NAME = lin_tile
export DESIGN_NICKNAME = lin_tile
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,lin_pkg.sv lin_clock_gate.sv lin_fir.sv lin_power.sv lin_sum.sv lin_tile.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/lin_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang
export NUM_CORES = 8

# The first Vt named gives the flops, clock buffers, ties and taps
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# ABC's area script maps for delay, and left the placed tile more slack than
# SYNTH_ARGS = -noabc did.
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE :=
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The core holds the first synthesis's 2,532 um2 of cells at 58%, as 925
# sites by 323 rows, inside a 1.08 um ring for the pins and the row ends. The
# tile is upright so that the centre row of the top, which is one tile high,
# holds the 84 um SRAMs upright with their halos.
export CORE_AREA = 1.08 1.08 51.03 88.29
export DIE_AREA = 0 0 52.127 89.602
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/tile_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/tile_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.08
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
