# lin_top flow settings, 1.25 GHz grade

# Design
# The grade keeps every setting of the release's top that is not set again
# below, so that its outline, pins, macros, grid and clock tree stay those of
# release 1.0.
include $(dir $(lastword $(MAKEFILE_LIST)))../lin_top/config.mk
GRADE_SRC = $(PROJECT_DIR)/build/grade_1250/src
export VERILOG_FILES = $(foreach unit,$(TOP_RTL),$(GRADE_SRC)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/lin_top_1250.func.sdc

# The repair steps may choose SLVT within the level's 25%. Synthesis maps to
# LVT only, because the grade's make targets bar RVT and SLVT there.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# As in the release

# Floorplan
# As in the release

# Placement
# The tuning-word and output port registers are placed beside their pins after
# global placement, and each core chain ends on its flop nearest its scan_out pin.
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/grade_top_scan_ends.tcl
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/grade_top_ports.tcl

# Clock tree
# The repair after the tree first puts the advance nets on LVT
export POST_CTS_TCL = $(TOP_SCRIPTS)/grade_top_cts_repair.tcl
export TOP_REPAIR_SDC = $(PROJECT_DIR)/constraints/lin_top_1250.func.sdc

# Routing
# The release's repair on the global routes, routing every net again where an
# incremental route ends with overflow
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/grade_top_grt_repair.tcl

# Finishing
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/lin_tile_1250/results/asap7/lin_tile/base/6_final.gds
# End
