# Tile stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $::env(REPORT_SDC)
set report $::env(REPORTS_DIR)/lin_tile_$stage.rpt
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count cells by kind, Vt and unit
set kinds {flops 0 clock_gates 0 buffers 0 logic 0}
set flavours {L 0 R 0 SL 0}
set units {}
set taps 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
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
puts $out [format "Cells %d: flops %d, clock gates %d, buffers and inverters %d, other logic %d; taps %d" \
  $cells [dict get $kinds flops] [dict get $kinds clock_gates] [dict get $kinds buffers] [dict get $kinds logic] $taps]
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
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
}
foreach {label scene side} {Setup slow max Hold fast min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts $out [format "%s WNS %.1f ps, TNS %.1f ps (%s)" $label $worst $total $scene]
}
close $out

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format summary >> $report

puts [exec cat $report]
