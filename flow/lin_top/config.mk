# lin_top flow settings

# Design
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export PLATFORM = asap7
export DESIGN_NAME = lin_top
export DESIGN_NICKNAME = lin_top
# The RTL is release 1.2's: the frozen RTL with the patches of releases 1.1
# and 1.2, as make source writes it
TOP_RTL = lin_pkg lin_top_pkg lin_clock_gate lin_sync lin_reset_sync lin_sram \
  lin_input lin_window lin_coef_store lin_interp lin_ring lin_output lin_clip lin_top
export VERILOG_FILES = $(foreach unit,$(TOP_RTL),$(PROJECT_DIR)/build/src/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/lin_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export NUM_CORES = 8
export TOP_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export TOP_VIEWS = $(WORK_HOME)/views

# The first Vt named gives the flops, clock buffers, ties and taps. SLVT is left
# out, because synthesis gave it to 34% of the top's cells, above the 25% cap,
# and the top's long paths are wires and fanout, which SLVT hardly shortens.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast

# Macros
# The tile is hardened on its own and enters as its abstract views. The SRAM
# has a typical view only, which serves both corners.
export TOP_TILE_LEF = $(TOP_VIEWS)/lin_tile.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TOP_VIEWS)/lin_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TOP_VIEWS)/lin_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TOP_VIEWS)/lin_tile_fast.lib

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The outline follows the tile's size, so it is computed once the abstract exists
TOP_GEOMETRY := TOP_TILE_LEF=$(TOP_TILE_LEF) tclsh $(TOP_SCRIPTS)/top_geometry.tcl 2>/dev/null
export DIE_AREA := $(if $(wildcard $(TOP_TILE_LEF)),$(shell $(TOP_GEOMETRY) die))
export CORE_AREA := $(if $(wildcard $(TOP_TILE_LEF)),$(shell $(TOP_GEOMETRY) core))
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export SCAN_PROCS_TCL = $(TOP_SCRIPTS)/scan_procs.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
# Same halo as in top_geometry.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The tiles leave only channels for the top's wires, so spreading cells does not
# relieve the crossings. Place for timing and wire length, and pack the logic.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/top_resize.tcl

# Clock tree
# Large LVT buffers only, as in the tiles. The tree builder takes the tiles'
# insertion delay from their views and balances the tiles' registers against
# the top's.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The setup hook builds the trunk, the H-tree to the tiles and the region taps,
# and sets CTS_ARGS so that the tree builder works below the taps only.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts_setup.tcl

# Port budgets count from the built tree, so the repair runs in POST_CTS_TCL
# after the constraints are read again. ORFS has unset SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts_repair.tcl
export TOP_REPAIR_SDC = $(PROJECT_DIR)/constraints/lin_top.func.sdc
export HOLD_SLACK_MARGIN = 10

# Routing
# Placement parasitics take a wire straight across a tile, where the route must
# go round it, so slow clock leaves are mended on the global routes before any
# timing repair there. The stock repair is replaced by the hook's.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_repair.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Plain fillers in each Vt, as in the tiles
override FILL_CELLS = $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
export FILL_CELLS

# The tiles' layout comes from their own GDS. The SRAM is an abstract without
# a layout in the kit, so the merge leaves it empty.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/lin_tile/results/asap7/lin_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis, and the report can't delete the notch's obstructions
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_setup.tcl
# End
