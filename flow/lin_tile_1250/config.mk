# lin_tile flow settings, 1.25 GHz grade

# Design
# The grade keeps every setting of the release's tile that is not set again
# below, so that its outline, pins and abstract stay those of release 1.0.
include $(dir $(lastword $(MAKEFILE_LIST)))../lin_tile/config.mk
GRADE_SRC = $(PROJECT_DIR)/build/grade_1250/src
export VERILOG_FILES = $(addprefix $(GRADE_SRC)/rtl/,lin_pkg.sv lin_clock_gate.sv lin_fir.sv lin_power.sv lin_sum.sv lin_tile.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/lin_tile_1250.func.sdc

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 800

# Clock tree
export TILE_REPAIR_SDC = $(PROJECT_DIR)/constraints/lin_tile_1250.func.sdc
