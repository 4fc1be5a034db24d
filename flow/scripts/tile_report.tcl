# Tile stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set built [regexp {^[456]_} $stage]

# Read the stage's database. Once the tree is built, the tile's own constraints
# are read afresh, so that the port budgets count from this stage's mean arrival.
if {$built} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
} else {
  load_design $stage.odb $::env(REPORT_SDC)
}
set report $::env(REPORTS_DIR)/lin_tile_$stage.rpt
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Parasitics of the stage. The extracted SPEF is read for each corner, because
# a single read_spef left the fast corner's hold a few ps off.
switch -glob $stage {
  6_* {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
  5_1_* {
    estimate_parasitics -global_routing
  }
}
if {$built} {
  set ::clock_tree_built 1
  read_sdc $::env(TILE_REPAIR_SDC)
}
if {[regexp {^[34]_} $stage]} {
  estimate_parasitics -placement
}

# Count cells by kind, Vt and unit
set kinds {flops 0 clock_gates 0 buffers 0 logic 0}
set flavours {L 0 R 0 SL 0}
set units {}
set taps 0
set fillers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr fillers
    continue
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr kinds flops
  } elseif {[string match ICG* $name]} {
    dict incr kinds clock_gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr kinds buffers
  } else {
    dict incr kinds logic
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
  dict incr flavours $flavour
  set unit [lindex [split [$inst getName] /] 0]
  dict incr units [expr {$unit in {u_fir u_power u_sum} ? $unit : "lin_tile"}]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]

set out [open $report w]
puts $out "Stage $stage"
puts $out [format "Cells %d: flops %d, clock gates %d, buffers and inverters %d, other logic %d; taps %d, fillers %d" \
  $cells [dict get $kinds flops] [dict get $kinds clock_gates] [dict get $kinds buffers] [dict get $kinds logic] \
  $taps $fillers]
puts $out "Cells by unit: $units"
puts -nonewline $out "Vt:"
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts -nonewline $out [format " %s %d (%.1f%%)" $label [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
puts $out ""
puts -nonewline $out [format "Cell area %.1f um2" $area]
set core [$block getCoreArea]
if {[$core dx] > 0} {
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  puts -nonewline $out [format ", core %.1f um2, utilization %.1f%%" $core_area [expr {100.0 * $area / $core_area}]]
}
puts $out ""

# Slack at the slow corner for setup and the fast corner for hold
foreach {label scene side} {Setup slow max Hold fast min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts $out [format "%s WNS %.1f ps, TNS %.1f ps (%s)" $label $worst $total $scene]
}

# Clock arrival at the register clock pins, midway between early and late as
# sign-off takes it
if {$built} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend arrivals $corner [sta::time_sta_ui $time]
      }
    }
  }
  foreach corner $::env(CORNERS) {
    set times [dict get $arrivals $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "Clock insertion %s: min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps over %d registers" \
      $corner $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] [llength $times]]
  }
}

# Count slew and capacitance violations. OpenSTA's fanout count crashed on
# this tile, which has no fanout limit.
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts $out "Limit violations: slew $slew, capacitance $cap"
close $out

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
if {$built} {
  report_clock_skew -scenes slow -digits 1 >> $report
  report_clock_skew -scenes fast -digits 1 >> $report
}

puts [exec cat $report]
