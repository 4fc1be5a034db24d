# Top timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Time the routes from their extraction, as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_start.spef
}
report_worst_slack -max
report_worst_slack -min

# Keep the routed database as it is when the extraction leaves nothing to repair
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
utl::info FLW 972 "ECO: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews slew violations on the extraction"
if {$setup >= 0 && $hold >= 0 && $slews == 0} {
  utl::info FLW 973 "ECO: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
  return
}

# Note each net's pins and their cells' places, so that only the nets that the
# repair touches lose their wires
proc top_net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [top_net_signatures]

set statuses {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set statuses [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Repair slew and load on the extracted routes, then setup and hold with a
# margin for the estimate of the new wires
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -sequence "sizeup,buffer,swap" -skip_last_gasp
repair_timing -hold -hold_margin 10 -allow_setup_violations

# Legalize only the new and resized cells. Moving the others would put them
# on wires that are kept, which left the first ECO's router with 166,000
# violations in its first pass.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [lindex [dict get $statuses $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $statuses $name]} {
    $inst setPlacementStatus [lindex [dict get $statuses $name] 1]
  }
}
check_placement -verbose

# Unroute the nets whose pins changed or moved
set changed 0
set signatures [top_net_signatures]
dict for {name pins} $signatures {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 970 "ECO: $changed nets to route again"

# Let the detailed router clear what the incremental pass leaves over
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets with the stock arguments. The router can stop with
# DRT-1231 on a pin of a net that kept its wires, next to a new cell: drop
# that net's wires too and route again.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 4} {
    error $message
  }
  set released 0
  foreach {match name} [regexp -all -inline -- {Pin (\S+) does not have access point} $output] {
    set pin [sta::find_pin $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  if {$released == 0} {
    error "ECO: DRT-1231 named no pin on a routed net"
  }
  utl::info FLW 974 "ECO: $released more nets to route again after DRT-1231, attempt [expr {$attempt + 1}]"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
