# Top repair on global routes

# The stock repair after global routing is skipped, so that the clock is
# mended on the routes first. Each change is legalized and routed before the
# next step times it.
proc top_update_parasitics {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_top_repair.rpt
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Mend clock leaves that the routes made slow. The branches are not balanced
# again here, because each round's incremental routing moved other branches.
source $::env(TOP_SCRIPTS)/top_clock_leaves.tcl
report_worst_slack -max
report_worst_slack -min

# Repair slew and load, with a bound on the wire a driver may see, then setup
# at the slow corner and hold at every corner. The margins cover the gap
# between these parasitics and the extraction of the detailed routes, which
# cost the last run 19 ps of setup and 20 ps of hold.
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100 -verbose
top_update_parasitics
repair_timing_helper -setup_margin 20 -hold_margin 20
top_update_parasitics

# Repair slew once more, then setup and hold again. The hold buffers load the
# broadcast nets, and the incremental routes that follow them left tile inputs
# over their 150 ps limit.
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
top_update_parasitics
repair_timing_helper -setup_margin 20 -hold_margin 20
top_update_parasitics
report_worst_slack -max
report_worst_slack -min
