# Placed top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_SCRIPTS)/top_geometry.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/top_place_report.txt w]

proc say {report line} {
  puts $line
  puts $report $line
}

# Area of a polygon given as x y pairs in nanometres, in square microns
proc polygon_area {points} {
  set sum 0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set sum [expr {$sum + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
      - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
  }
  return [expr {abs($sum) / 2.0e6}]
}

# Outline
say $report "Die: [um $die_width] x [um $die_height] um, notch [um [expr {$die_width - $notch_x}]] x [um [expr {$die_height - $notch_y}]] um, [format %.0f [polygon_area $die_outline]] um2"
set core_box [$block getCoreArea]
say $report "Core: [format %.3f [expr {[$core_box dx] / double($micron)}]] x [format %.3f [expr {[$core_box dy] / double($micron)}]] um bounding box, [format %.0f [polygon_area $core_outline]] um2"
say $report "Tile: [um $tile_width] x [um $tile_height] um, column pitch [um $column_pitch] um, row pitch [um $row_pitch] um"

# Cells at synthesis, without tiles and SRAMs
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(RESULTS_DIR)/1_synth.odb
set synth_cells 0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr synth_cells
  }
}
say $report "Top cells at synthesis, without tiles and SRAMs: $synth_cells"

# Placed cells by threshold voltage. Taps are left out of the shares.
set counts {}
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr tap_count
    continue
  }
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour
  dict incr counts $flavour
}
set placed [tcl::mathop::+ {*}[dict values $counts]]
say $report "Placed cells: $placed, besides $tap_count taps and end caps"
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  say $report [format "  %-4s %6d  %5.1f%%" $name $count [expr {100.0 * $count / $placed}]]
}

# Utilization of the centre region: cell area over row area inside it
set box [list $centre_x0 $centre_y0 $centre_x1 $centre_y1]
lassign [lmap value $box {expr {$value * $micron / 1000}}] x0 y0 x1 y1
set row_area 0
foreach row [$block getRows] {
  set rect [$row getBBox]
  set dx [expr {min([$rect xMax], $x1) - max([$rect xMin], $x0)}]
  set dy [expr {min([$rect yMax], $y1) - max([$rect yMin], $y0)}]
  if {$dx > 0 && $dy > 0} {
    set row_area [expr {$row_area + double($dx) * $dy}]
  }
}
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set rect [$inst getBBox]
  set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
  set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
  if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
    set cell_area [expr {$cell_area + double([$rect getDX]) * [$rect getDY]}]
  }
}
say $report [format "Centre region: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" \
  [expr {$cell_area / $micron / $micron}] [expr {$row_area / $micron / $micron}] [expr {100 * $cell_area / $row_area}]]

# Share of each edge unit's cells that lie in its planned strip
foreach {unit box pattern} [list \
  "sample port registers" $west_strip {^u_input/sample\\?\[} \
  lin_window $west_strip {^u_window/} \
  "tuning word port registers" $south_strip {^u_input/tune\\?\[} \
  lin_output $east_strip_box {^u_output/}] {
  lassign [lmap value $box {expr {$value * $micron / 1000}}] x0 y0 x1 y1
  set inside 0
  set total 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set rect [$inst getBBox]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    incr total
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr inside
    }
  }
  say $report [format "%s: %d of %d cells in the planned strip" $unit $inside $total]
}

# Setup at the slow corner
say $report "Setup at the slow corner: WNS [format %.1f [sta::worst_slack -max -corner slow]] ps, TNS [format %.1f [sta::total_negative_slack -max -corner slow]] ps"
close $report

# Five worst paths over all groups, in full and as a summary
set paths $::env(REPORTS_DIR)/top_place_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format end >> $paths
