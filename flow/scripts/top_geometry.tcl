# Top floorplan geometry

# Lengths are whole nanometres, so that every edge lands on the manufacturing grid.
proc nm {microns} {
  return [expr {round($microns * 1000)}]
}

proc um {nanometres} {
  return [format %.3f [expr {$nanometres / 1000.0}]]
}

# Tile outline from its abstract
set lef [open $::env(TOP_TILE_LEF)]
if {![regexp {MACRO\s+lin_tile.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> tile_width tile_height]} {
  error "no lin_tile SIZE in $::env(TOP_TILE_LEF)"
}
close $lef
set tile_width [nm $tile_width]
set tile_height [nm $tile_height]

# Channels and edge strips
set channel 10000
set edge_strip 10000
set east_strip 14000
set core_margin 1080
set halo 2000

# Round the grid pitches down, so that no channel grows past 10 um. Columns step
# in whole M5 tracks and rows in whole cell rows, which keeps every tile's pins
# on track and its edges on row boundaries.
set track_pitch 48
set row_height 270
set column_pitch [expr {($tile_width + $channel) / $track_pitch * $track_pitch}]
set row_pitch [expr {($tile_height + $channel) / $row_height * $row_height}]
set grid_x [expr {($edge_strip + $track_pitch - 1) / $track_pitch * $track_pitch}]
set grid_y [expr {$core_margin + ($edge_strip - $core_margin + $row_height - 1) / $row_height * $row_height}]

# Die width from the east strip, or from the channel that column 3 keeps to the
# notch, a quarter of the width, whichever is wider
set column_3_east [expr {$grid_x + 2 * $column_pitch + $tile_width}]
set die_width [expr {max($grid_x + 3 * $column_pitch + $tile_width + $east_strip, \
  (($column_3_east + $channel) * 4 + 2) / 3)}]
set die_width [expr {($die_width + 3) / 4 * 4}]
set die_height [expr {$grid_y + 4 * $row_pitch + $tile_height + $edge_strip}]
set die_height [expr {($die_height + 2) / 3 * 3}]

# Notch, a quarter of the width by a third of the height
set notch_x [expr {$die_width * 3 / 4}]
set notch_y [expr {$die_height * 2 / 3}]

set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_outline [list \
  $core_margin $core_margin \
  [expr {$die_width - $core_margin}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]

# Tile places by phase as {column row}, both counted from 1 at the southwest
set tile_places {
  0 {1 1} 1 {2 1} 2 {3 1} 3 {4 1}
  4 {1 2} 5 {2 2} 6 {3 2} 7 {4 2}
  8 {1 3} 9 {4 3}
  10 {1 4} 11 {2 4} 12 {3 4}
  13 {1 5} 14 {2 5} 15 {3 5}
}

set tile_origins {}
dict for {phase place} $tile_places {
  lassign $place column row
  set x [expr {$grid_x + ($column - 1) * $column_pitch}]
  set y [expr {$grid_y + ($row - 1) * $row_pitch}]
  dict set tile_origins $phase [list $x $y]
}

# Centre region, row 3 in columns 2 and 3
set centre_x0 [expr {$grid_x + $column_pitch}]
set centre_y0 [expr {$grid_y + 2 * $row_pitch}]
set centre_x1 [expr {$centre_x0 + $column_pitch + $tile_width}]
set centre_y1 [expr {$centre_y0 + $tile_height}]

# SRAMs upright at the east end of the centre region, pins facing west to the
# interpolator. The channels between them hold their pins' hold buffers.
set sram_width 16720
set sram_height 84000
set sram_channel 8000
if {$tile_height < $sram_height + 2 * $halo} {
  error "tile height [um $tile_height] um is below the upright SRAM's [um $sram_height] um and its halos, so the centre row can't hold the SRAMs"
}
set sram_places {}
for {set index 0} {$index < 3} {incr index} {
  set x [expr {$centre_x1 - $halo - (3 - $index) * $sram_width - (2 - $index) * $sram_channel}]
  set y [expr {$centre_y0 + ($tile_height - $sram_height) / 2 / $row_height * $row_height}]
  lappend sram_places [list $x $y]
}

# Strips along the die edges, inside the core and clear of the tiles' halos
set west_strip [list $core_margin $core_margin [expr {$grid_x - $halo}] [expr {$die_height - $core_margin}]]
set south_strip [list $centre_x0 $core_margin $centre_x1 [expr {$grid_y - $halo}]]
set east_strip_box [list [expr {$grid_x + 3 * $column_pitch + $tile_width + $halo}] $core_margin \
  [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin}]]

# The advance registers sit in the channel between columns 2 and 3, at 30% and
# 70% of the height, so that each reaches its half of the die within about 280 um.
set advance_x [expr {$grid_x + $column_pitch + $tile_width + ($column_pitch - $tile_width) / 2}]
set advance_south_y [expr {$die_height * 3 / 10}]
set advance_north_y [expr {$die_height * 7 / 10}]

# Print the outlines for make
if {[info exists argv0] && [file tail $argv0] eq "top_geometry.tcl"} {
  switch [lindex $argv 0] {
    die { puts [join [lmap value $die_outline {um $value}]] }
    core { puts [join [lmap value $core_outline {um $value}]] }
    default { error "usage: top_geometry.tcl die|core" }
  }
}
