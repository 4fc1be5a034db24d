# Tile pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set layer [$tech findLayer M5]
set die [$block getDieArea]

# Ports of a bus in bit order
proc bus_ports {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 911 "No port matches $pattern"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Order the ports from west to east. The window comes from the west strip of the
# top, the coefficients and tags from its centre, and the result goes east.
set coef [bus_ports $block {coef\[*\]}]
set half [expr {[llength $coef] / 2}]
set order [concat \
  [bus_ports $block {window\[*\]}] \
  [lrange $coef 0 [expr {$half - 1}]] \
  clk advance scan_en \
  [lrange $coef $half end] \
  tag_bypass [bus_ports $block {tag_sign\[*\]}] \
  [bus_ports $block {result\[*\]}]]
foreach scan_in [bus_ports $block {scan_in\[*\]}] scan_out [bus_ports $block {scan_out\[*\]}] {
  lappend order $scan_in $scan_out
}

# Every signal port must be in the order
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ni $order} {
    utl::error FLW 912 "Port $name has no place in the pin order"
  }
}

# Find the M5 straps, which block their tracks at the north edge
set clearance [expr {round(0.048 * $micron)}]
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

# Keep free M5 tracks, clear of the corners
set corner [expr {round(1.0 * $micron)}]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x < [$die xMin] + $corner || $x > [$die xMax] - $corner} continue
  set free 1
  foreach range $blocked {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}
if {[llength $tracks] < 2 * [llength $order]} {
  utl::error FLW 913 "[llength $tracks] free M5 tracks for [llength $order] pins"
}

# Spread the pins evenly over the free tracks
set width 0.024
set length 0.192
set y [expr {[$die yMax] / double($micron) - $length / 2}]
set count [llength $order]
for {set i 0} {$i < $count} {incr i} {
  set x [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $count)}]]
  place_pin -pin_name [lindex $order $i] -layer M5 -pin_size [list $width $length] \
    -location [list [expr {$x / double($micron)}] $y]
}

utl::info FLW 914 "Placed $count pins on the north edge over [llength $tracks] free M5 tracks"
