# Tile timing repair after global routing

# The stock step legalizes and routes again after its hold repair, and doesn't
# time the result, which once left setup 18 ps short at SS. Repair once more on
# the final global routes.
estimate_parasitics -global_routing
repair_timing_helper

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_tile_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
