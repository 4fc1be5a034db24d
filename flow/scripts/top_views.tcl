# Top abstract and timing views for hand-off

set corner $::env(TOP_HANDOFF_CORNER)
set views $::env(TOP_HANDOFF_VIEWS)
file mkdir $views

# Read this corner's libraries alone, the SRAM's and the tile's with them.
# With several corners loaded, every view gets the slow clock-to-output.
source $::env(PLATFORM_TCL)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(TOP_VIEWS)/lin_tile_$corner.lib

# Read the routed top with its extracted parasitics
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints, then drive the clock ports ideally, because
# write_timing_model would count a driving cell into every arc
set ::clock_tree_built 1
read_sdc $::env(TOP_REPAIR_SDC)
set_drive 0 [get_ports {clk ring_clk}]

# Write the Liberty view without the supply pins, which the model writes as
# signal inputs
set liberty $views/lin_top_$corner.lib
write_timing_model -library_name lin_top_$corner -cell_name lin_top $liberty
set file [open $liberty]
set text [read $file]
close $file
set text [regsub -all {\n\s*pin\s*\("?(VDD|VSS)"?\)\s*\{[^{}]*\}} $text {}]
if {[regexp {pin\s*\("?(VDD|VSS)"?\)} $text]} {
  utl::error FLW 991 "$liberty still has a supply pin"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
utl::info FLW 992 "Wrote $liberty"

# Write the abstract once. The script runs at the top level, where return
# is not allowed, so the other corners end here with exit.
if {$corner ne "slow"} {
  exit
}
set lef $views/lin_top.lef
write_abstract_lef -bloat_occupied_layers $lef

# Cut the body of the notched die into slabs between its corners' heights
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set corners [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points [list [$point getX] [$point getY]]
}
set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set body {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach start $points end [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1 && min($y0, $y1) < $middle && max($y0, $y1) > $middle} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend body [lmap value [list $left $bottom $right $top] {expr {double($value) / $micron}}]
  }
}

# Replace the bloated obstruction of the whole bounding box on every layer by
# the body alone, so that the notch stays free for the block placed in it
set file [open $lef]
set text [read $file]
close $file
set die_rect [format {RECT\s+0\s+0\s+%s\s+%s\s*;} \
  [expr {double([[$block getDieArea] xMax]) / $micron}] [expr {double([[$block getDieArea] yMax]) / $micron}]]
set count 0
set result ""
foreach line [split $text \n] {
  if {[regexp "^(\\s*)$die_rect\$" $line -> indent]} {
    foreach rect $body {
      append result "${indent}RECT  [join [lmap value $rect {format %.3f $value}]] ;\n"
    }
    incr count
  } else {
    append result $line\n
  }
}
if {!$count || [llength $body] < 2} {
  utl::error FLW 994 "No obstruction of the whole die to cut the notch from in $lef"
}
set file [open $lef w]
puts -nonewline $file [string trimright $result \n]\n
close $file
utl::info FLW 993 "Wrote $lef, $count layers cut to [llength $body] rectangles"
