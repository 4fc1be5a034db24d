# Global routes for a full detailed route of the ECO
#
# The release's global routes of every unchanged net, which the database
# keeps as guides, and for each changed net guides drawn over the wires that
# the held-net route gave it. A full global route of the ECO detoured nets
# through the congested output region by up to 170 um, and the held-net
# route's own splices carry corner-spacing faults against held wires, which
# the detailed router can only mend with every net regular. Every wire is then
# removed, so that the flow's detailed route draws the whole top again, with
# every rule between every pair of nets, along these guides.

set input $::env(ECO_GUIDE_INPUT)
puts "eco_route_guides: reading $input"
read_db $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# The changed nets, one name a line, read as written so that escapes stay
set changed [dict create]
set channel [open $::env(ECO_GUIDE_NETS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(\S+)} $line -> name]} {
    dict set changed $name 1
  }
}
close $channel

# The GCell range that a span covers, as the index of its first and last cell
proc cell_range {lines low high} {
  set first 0
  while {$first + 1 < [llength $lines] - 1 && [lindex $lines [expr {$first + 1}]] <= $low} {
    incr first
  }
  set last $first
  while {$last + 1 < [llength $lines] - 1 && [lindex $lines [expr {$last + 1}]] < $high} {
    incr last
  }
  return [list $first $last]
}

proc guide_box {x0 y0 x1 y1} {
  global grid_x grid_y
  lassign [cell_range $grid_x $x0 $x1] i0 i1
  lassign [cell_range $grid_y $y0 $y1] j0 j1
  set corners [list [lindex $grid_x $i0] [lindex $grid_y $j0] [lindex $grid_x [expr {$i1 + 1}]] [lindex $grid_y [expr {$j1 + 1}]]]
  if {[catch {odb::new_Rect {*}$corners} rect]} {
    error "eco_route_guides: no GCell box for $x0 $y0 $x1 $y1: $corners"
  }
  return $rect
}

# Draw guides over one net's wire: a box over the GCells of each segment on
# its layer, and at each via a box on the lower layer that leads up to the
# upper one, and one on the upper layer
proc wire_guides {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set boxes [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        dict set boxes [list [$bottom getName] [$top getName] {*}$box] 1
        dict set boxes [list [$top getName] [$top getName] {*}$box] 1
      } else {
        set layer [[$shape getTechLayer] getName]
        dict set boxes [list $layer $layer {*}$box] 1
      }
    }
  }
  set tech [[[$net getBlock] getDataBase] getTech]
  set count 0
  foreach key [dict keys $boxes] {
    lassign $key layer via_layer x0 y0 x1 y1
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [guide_box $x0 $y0 $x1 $y1] 0
    incr count
  }
  return $count
}

# Guides for the changed nets, then a guide on every routable net, and no
# wire left on any regular net
set drawn 0
set guides 0
set missing {}
set routable 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {[dict exists $changed $name]} {
    set count [wire_guides $net]
    if {$count == 0 && $pins > 1} {
      lappend missing $name
    }
    incr drawn
    incr guides $count
  }
  if {$pins > 1} {
    incr routable
    if {[llength [$net getGuides]] == 0 && $name ni $missing} {
      lappend missing $name
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}
if {[llength $missing] > 0} {
  error "eco_route_guides: [llength $missing] nets have no guide: [lrange $missing 0 9]"
}
puts "eco_route_guides: $guides guides drawn over the wires of $drawn changed nets, [expr {$routable - $drawn}] nets on the release's guides, every wire removed"
write_db $::env(RESULTS_DIR)/5_1_grt.odb
