# ECO cells on the routed top

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] picture_procs.tcl]

# First word of every line of a list file, which also takes the netlist step's
# record of added cells (name and master). The lines are split on white space
# rather than read as Tcl lists, which would drop the escapes in names such as
# u_power\/product_clk.
proc read_names {path} {
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

# Read the ECO's cells and nets
set eco_cells {}
foreach name [read_names $::env(ECO_PICTURE_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 1021 "ECO picture: no cell $name"
    continue
  }
  lappend eco_cells $inst
}
if {![llength $eco_cells]} {
  utl::error FLW 1023 "ECO picture: none of the cells in $::env(ECO_PICTURE_CELLS) is in the design"
}

# The ECO's nets: those of a list where one is given, else the signal nets
# that reach a pin of an ECO cell. After a full route every net was routed
# again, so the picture then shows the nets that the ECO's cells connect.
set eco_nets {}
if {[info exists ::env(ECO_PICTURE_NETS)] && $::env(ECO_PICTURE_NETS) ne ""} {
  foreach name [read_names $::env(ECO_PICTURE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::warn FLW 1022 "ECO picture: no net $name"
      continue
    }
    lappend eco_nets $net
  }
} else {
  set seen [dict create]
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        lappend eco_nets $net
      }
    }
  }
}
puts "eco picture: [llength $eco_cells] cells and [llength $eco_nets] nets"

# Frame the cells with a margin of a fifth of their extent, at least 10 um
set xs {}
set ys {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($micron)}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] / double($micron)}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] / double($micron)}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] / double($micron)}]
set margin [expr {max(10.0, 0.2 * max($x1 - $x0, $y1 - $y0))}]
set die [$block getDieArea]
set x0 [expr {max($x0 - $margin, [$die xMin] / double($micron))}]
set x1 [expr {min($x1 + $margin, [$die xMax] / double($micron))}]
set y0 [expr {max($y0 - $margin, [$die yMin] / double($micron))}]
set y1 [expr {min($y1 + $margin, [$die yMax] / double($micron))}]
puts [format "eco picture: region %.1f %.1f %.1f %.1f um" $x0 $y0 $x1 $y1]

# Find ImageMagick, which joins the region and its legend
set magick [lindex [concat [auto_execok magick] [auto_execok convert]] 0]
if {$magick eq ""} {
  utl::error FLW 1024 "ECO picture: ImageMagick (magick or convert) is not installed"
}

# Draw the legend down from its top left corner, with sizes in pixels, and
# return the height it takes in um
proc draw_legend {x y pixel title subtitle legend counts} {
  set top $y
  gui::add_label $x $y $title "left center" white 16
  set y [expr {$y - 26 * $pixel}]
  gui::add_label $x $y $subtitle "left center" gray 12
  foreach {kind group color text} $legend {
    set y [expr {$y - 30 * $pixel}]
    set symbol [expr {$kind eq "eco_cell" ? "\u25C7" : "\u25A0"}]
    if {[dict exists $counts $kind]} {
      append text " ([dict get $counts $kind])"
    }
    gui::add_label $x $y $symbol "left center" $color 16
    gui::add_label [expr {$x + 30 * $pixel}] $y $text "left center" white 12
  }
  set y [expr {$y - 30 * $pixel}]
  gui::add_label $x $y "\u25A1" "left center" gray 16
  gui::add_label [expr {$x + 30 * $pixel}] $y "Macros and tap cells (fill cells not drawn)" "left center" white 12
  return [expr {$top - $y}]
}

# Scale bar length of 1, 2 or 5 times a power of ten, at most a quarter of a span
proc bar_length {span} {
  set length 1
  foreach step {2 5 10 20 50 100 200 500} {
    if {$step <= $span / 4.0} {
      set length $step
    }
  }
  return $length
}

# Sort the other cells
set kinds {}
foreach inst [$block getInsts] {
  if {$inst ni $eco_cells} {
    dict lappend kinds [cell_kind $inst] [$inst getName]
  }
}

# Each kind has a highlight group, which sets its colour. The groups are
# drawn in order, so the ECO's nets take the last one to stay above the cells.
set legend {
  eco_cell       4 red          "ECO cells"
  eco_net        7 blue         "ECO nets"
  register       1 yellow       "Registers"
  logic          5 dark_green   "Combinational logic"
  repair_buffer  2 cyan         "Timing repair buffers"
  clock_buffer   3 magenta      "Clock tree buffers"
  clock_gate     6 dark_magenta "Clock gates"
  clock_net      0 green        "Clock nets"
}

set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false

  # Colour the cells, the clock routes and the ECO's routes
  foreach {kind group color text} $legend {
    if {[dict exists $kinds $kind]} {
      foreach name [dict get $kinds $kind] {
        gui::highlight_inst $name $group
      }
    }
  }
  foreach inst $eco_cells {
    gui::highlight_inst [$inst getName] 4
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      gui::highlight_net [$net getName] 0
    }
  }
  foreach net $eco_nets {
    gui::highlight_net [$net getName] 7
  }

  # Draw the whole die with the legend east of it. The ECO cells are marked,
  # because they are below a pixel here, and the region is outlined.
  set counts [dict create eco_cell [llength $eco_cells] eco_net [llength $eco_nets]]
  set die_x0 [expr {[$die xMin] / double($micron)}]
  set die_y0 [expr {[$die yMin] / double($micron)}]
  set die_x1 [expr {[$die xMax] / double($micron)}]
  set die_y1 [expr {[$die yMax] / double($micron)}]
  if {[info exists ::env(PICTURE_DIE_PNG)]} {
    set pixel [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0) / 1100.0}]
    gui::set_display_controls "Misc/Instances/Names" visible true
    foreach inst $eco_cells {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      gui::add_label $x $y "\u25C6" center red 10
    }
    gui::add_ruler $x0 $y0 $x1 $y0
    gui::add_ruler $x1 $y0 $x1 $y1
    gui::add_ruler $x1 $y1 $x0 $y1
    gui::add_ruler $x0 $y1 $x0 $y0
    set x [expr {$die_x1 + 40 * $pixel}]
    draw_legend $x [expr {$die_y1 - 10 * $pixel}] $pixel [$block getName] "Whole die, ECO region outlined" $legend $counts
    set bar [bar_length [expr {$die_x1 - $die_x0}]]
    set y [expr {$die_y0 - 20 * $pixel}]
    gui::add_ruler $die_x0 $y [expr {$die_x0 + $bar}] $y
    gui::add_label [expr {$die_x0 + $bar + 8 * $pixel}] $y "um" "left center" white 11
    save_image -area [list [expr {$die_x0 - 20 * $pixel}] [expr {$die_y0 - 50 * $pixel}] \
      [expr {$x + 440 * $pixel}] [expr {$die_y1 + 20 * $pixel}]] -resolution $pixel $::env(PICTURE_DIE_PNG)
    puts "eco picture: wrote $::env(PICTURE_DIE_PNG)"
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::clear_labels
    gui::clear_rulers
  }

  # Draw the region at about 1100 pixels on its longer side. Ring the ECO
  # cells, which can still be only a few pixels across.
  set pixel [expr {max($x1 - $x0, $y1 - $y0) / 1100.0}]
  foreach inst $eco_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    gui::add_label $x $y "\u25C7" center red 18
  }
  set base [file rootname $::env(PICTURE_PNG)]
  save_image -area [list $x0 $y0 $x1 $y1] -resolution $pixel ${base}_region.png

  # Draw the legend and a scale bar east of the die at the same scale, and join
  # them to the region with ImageMagick. Labels have no background, so a legend
  # beside the region would lie on top of the cells there.
  set x [expr {$die_x1 + 100}]
  set y [expr {$die_y1 - 10 * $pixel}]
  set subtitle [format "ECO region, %.1f um x %.1f um at (%.1f, %.1f)" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
  set height [draw_legend $x $y $pixel [$block getName] $subtitle $legend $counts]
  set bar [bar_length [expr {$x1 - $x0}]]
  set bottom [expr {$y - $height - 40 * $pixel}]
  gui::add_ruler $x $bottom [expr {$x + $bar}] $bottom
  gui::add_label [expr {$x + $bar + 8 * $pixel}] $bottom "um" "left center" white 11
  save_image -area [list [expr {$x - 30 * $pixel}] [expr {$bottom - 30 * $pixel}] [expr {$x + 560 * $pixel}] [expr {$y + 20 * $pixel}]] \
    -resolution $pixel ${base}_legend.png
  exec $magick ${base}_region.png ${base}_legend.png -background black -gravity north +append +repage $::env(PICTURE_PNG)
  file delete ${base}_region.png ${base}_legend.png
  puts "eco picture: wrote $::env(PICTURE_PNG)"
}
gui::show $view false
