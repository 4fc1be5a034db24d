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
export SCAN_PROCS_TCL = $(PROJECT_DIR)/flow/scripts/scan_procs.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/tile_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/tile_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.08
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# Clock tree
# The tree takes large LVT buffers only, so that its insertion delay stays
# short against the skew that the top must balance across the tiles. Each of
# the 24 clock gates heads a subtree of its own, which doubles the levels from
# the clock pin to the flops.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/tile_cts_setup.tcl

# Port budgets count from the built tree, so the repair runs in POST_CTS_TCL
# after the constraints are read again. ORFS has unset SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/tile_cts_repair.tcl
export TILE_REPAIR_SDC = $(PROJECT_DIR)/constraints/lin_tile.func.sdc

# The repair hook first delays the early gated subtrees, so that the budgets
# and the repair see the balanced tree.
export TILE_CLOCK_BALANCE_TCL = $(PROJECT_DIR)/flow/scripts/tile_clock_balance.tcl

# Flat timing at the top reads hold inside a tile up to 6 ps worse than the
# tile alone, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10

# Routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/tile_grt_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Decap cells placed after routing can break spacing to the wires, so the rows
# are filled with plain fillers only, in each Vt to match the implant of the
# cells beside them. The platform appends decap cells, which the override keeps out.
override FILL_CELLS = $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
export FILL_CELLS
