# Tile timing repair after the clock tree

# Balance the gated subtrees on placement parasitics
proc tile_update_parasitics {} {
  detailed_placement
  estimate_parasitics -placement
}
estimate_parasitics -placement
source $::env(TILE_CLOCK_BALANCE_TCL)

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(TILE_REPAIR_SDC)

# Repair setup at the slow corner and hold at every corner
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
