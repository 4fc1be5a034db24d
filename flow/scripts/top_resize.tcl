# Before the repair after global placement

source $::env(TOP_SCRIPTS)/top_geometry.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Release scan_en to the repair
unset_dont_touch [get_nets scan_en]

# Each advance copy drives the clock-gate enables of its half of the die in one
# cycle. Global placement puts both copies side by side beside the centre
# region, so fix each one on the centre line in its own half, and let the repair
# buffer its net from there.
foreach {copy y} [list south $advance_south_y north $advance_north_y] {
  set matches {}
  foreach inst [$block getInsts] {
    if {[string match "u_input/advance_$copy*" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 970 "Expected one advance_$copy register, found [llength $matches]"
  }
  set inst [lindex $matches 0]

  # The row under the target, and the nearest site on it
  set x [expr {$advance_x * $micron / 1000}]
  set y [expr {$y * $micron / 1000}]
  set target NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set target $row
      break
    }
  }
  if {$target eq "NULL"} {
    utl::error FLW 971 "No row under the advance_$copy target"
  }
  set box [$target getBBox]
  set site [[$target getSite] getWidth]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]

  $inst setOrient [$target getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  utl::info FLW 972 "[$inst getName] fixed at ([expr {$x / double($micron)}], [expr {[$box yMin] / double($micron)}]) um"
}
