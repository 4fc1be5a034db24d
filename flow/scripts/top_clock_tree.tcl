# Top clock tree plan

# The clock enters on the south edge, runs up the channel between columns 2
# and 3 to the centre of the tile grid, and from there an H-tree along the
# channels reaches one leaf buffer beside each tile's clock pin. The same
# level of the H-tree drives one tap for each region of top registers, and the
# tree builder then grows a tree under each tap and each clock gate only.
source $::env(TOP_SCRIPTS)/top_geometry.tcl
set block [ord::get_db_block]
set trunk_cell BUFx16f_ASAP7_75t_L
set leaf_cell BUFx12_ASAP7_75t_L

# Channel centres, in nm
set column_channels {}
for {set column 1} {$column <= 3} {incr column} {
  lappend column_channels [expr {$grid_x + $column * $column_pitch - ($column_pitch - $tile_width) / 2}]
}
set row_channels {}
for {set row 1} {$row <= 4} {incr row} {
  lappend row_channels [expr {$grid_y + $row * $row_pitch - ($row_pitch - $tile_height) / 2}]
}
lassign $column_channels west_x spine_x east_x
set centre_y [expr {$grid_y + (4 * $row_pitch + $tile_height) / 2}]

# The centre of the grid lies on the first SRAM, so the hub stands in the
# channel east of it
set hub_x [expr {[lindex $sram_places 0 0] + $sram_width + $sram_channel / 2}]

# Name each buffer's net apart from the buffer. Where the two shared a name,
# the extracted SPEF's name map held it twice, and OpenSTA read the net's inner
# nodes as pins of the buffer and dropped them.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Take every sink off the port's net
set port_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "lin_tile"} {
    dict set tile_pins [$inst getName] $iterm
  } else {
    lappend sinks $iterm
  }
}
foreach iterm [concat [dict values $tile_pins] $sinks] {
  $iterm disconnect
}
if {[dict size $tile_pins] != 16} {
  utl::error FLW 960 "Found [dict size $tile_pins] tile clock pins on clk, expected 16"
}

# Trunk from the port to the hub, one buffer every 85 um or so
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [$port_box yMax]
set net $port_net
set steps 3
for {set step 0} {$step < $steps} {incr step} {
  set y [expr {$port_y + 3000 + $step * ($centre_y - $port_y) / $steps}]
  set net [clock_buffer clock_trunk_$step $trunk_cell $spine_x $y $net]
}
set hub [clock_buffer clock_hub $trunk_cell $hub_x $centre_y $net]
set trunk_nets [list [$port_net getName]]
for {set step 0} {$step < $steps} {incr step} {
  lappend trunk_nets clock_trunk_${step}_net
}
lappend trunk_nets clock_hub_net

# H-tree: hub, half (south or north), channel row, channel column
set south_y [expr {([lindex $row_channels 0] + [lindex $row_channels 1]) / 2}]
set north_y [expr {([lindex $row_channels 2] + [lindex $row_channels 3]) / 2}]
set halves [dict create \
  south [clock_buffer clock_half_south $trunk_cell $spine_x $south_y $hub] \
  north [clock_buffer clock_half_north $trunk_cell $spine_x $north_y $hub]]
lappend trunk_nets clock_half_south_net clock_half_north_net
set branches {}
set row_nets {}
foreach row {1 2 3 4} {
  set half [expr {$row <= 2 ? "south" : "north"}]
  set y [lindex $row_channels [expr {$row - 1}]]
  set channel [clock_buffer clock_row_$row $trunk_cell $spine_x $y [dict get $halves $half]]
  dict set row_nets $row $channel
  lappend trunk_nets clock_row_${row}_net
  foreach side {west east} x [list $west_x $east_x] {
    dict set branches $row $side [list $x $y [clock_buffer clock_row_${row}_$side $trunk_cell $x $y $channel]]
    lappend trunk_nets clock_row_${row}_${side}_net
  }
}

# Leaf buffer for each tile, in the channel at its clock pin. Tiles below the
# centre row face north and those above it are mirrored to face south, so
# each pin opens onto the row channel nearest to it.
set leaves 0
dict for {name iterm} $tile_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row 0
  set best ""
  foreach channel_y $row_channels {
    incr row
    if {$best eq "" || abs($channel_y - $y) < $best} {
      set best [expr {abs($channel_y - $y)}]
      set nearest $row
    }
  }
  set side [expr {$x < $spine_x ? "west" : "east"}]
  set branch [dict get $branches $nearest $side]
  set leaf_y [lindex $row_channels [expr {$nearest - 1}]]
  regexp {gen_tile\\?\[([0-9]+)\\?\]} $name -> phase
  set leaf [clock_buffer clock_tile_$phase $leaf_cell $x $leaf_y [lindex $branch 2]]
  $iterm connect $leaf
  incr leaves
}

# Region taps on the same level as the tile leaves: the west and east strips
# at each row channel, the centre region on each side of the SRAMs, and the
# south strip through a branch of its own under the first row channel
set taps {}
set west_tap_x [expr {([lindex $west_strip 0] + [lindex $west_strip 2]) / 2}]
set east_tap_x [expr {([lindex $east_strip_box 0] + [lindex $east_strip_box 2]) / 2}]
foreach row {1 2 3 4} {
  set y [lindex $row_channels [expr {$row - 1}]]
  lappend taps [list $west_tap_x $y [lindex [dict get $branches $row west] 2] west_$row]
  if {$y < [lindex $east_strip_box 3]} {
    lappend taps [list $east_tap_x $y [lindex [dict get $branches $row east] 2] east_$row]
  }
}
set centre_west_x [expr {($centre_x0 + [lindex $sram_places 0 0]) / 2}]
set centre_east_x [expr {[lindex $sram_places 1 0] + $sram_width + $sram_channel / 2}]
set centre_low_y [expr {$centre_y0 + $tile_height / 4}]
set centre_high_y [expr {$centre_y1 - $tile_height / 4}]
lappend taps [list $centre_west_x $centre_low_y [lindex [dict get $branches 2 west] 2] centre_southwest]
lappend taps [list $centre_west_x $centre_high_y [lindex [dict get $branches 3 west] 2] centre_northwest]
lappend taps [list $centre_east_x $centre_low_y [lindex [dict get $branches 2 east] 2] centre_southeast]
lappend taps [list $centre_east_x $centre_high_y [lindex [dict get $branches 3 east] 2] centre_northeast]
set south_branch [clock_buffer clock_south_branch $trunk_cell $spine_x \
  [expr {([lindex $south_strip 1] + [lindex $row_channels 0]) / 2}] [dict get $row_nets 1]]
lappend trunk_nets clock_south_branch_net
lappend taps [list $spine_x [expr {([lindex $south_strip 1] + [lindex $south_strip 3]) / 2}] $south_branch south]

# Taps where the channels cross, for the registers that placement spread into
# the channels. A sink then hangs on a tap that it reaches along its own
# channel, not one across a tile. The spine's crossings hang one level higher.
foreach row {1 2 3 4} {
  set y [lindex $row_channels [expr {$row - 1}]]
  lappend taps [list $west_x $y [lindex [dict get $branches $row west] 2] crossing_${row}_west]
  lappend taps [list $spine_x $y [dict get $row_nets $row] crossing_${row}_spine]
  lappend taps [list $east_x $y [lindex [dict get $branches $row east] 2] crossing_${row}_east]
}

set tap_nets {}
foreach tap $taps {
  lassign $tap x y input name
  lappend tap_nets [clock_buffer clock_tap_$name $leaf_cell $x $y $input]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_tap {taps tap_nets x y} {
  set best ""
  foreach tap $taps net $tap_nets {
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}

proc median_place {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Split each clock gate by the regions of its registers, and place each part in
# the middle of its own registers. A gate whose registers spread over several
# regions would otherwise drive one long branch across the die. The registers
# of a region with fewer than 4 of them join the nearest larger group.
set gated_nets {}
set clones 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set groups {}
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} continue
    dict lappend groups [nearest_tap $taps $tap_nets {*}[pin_centre $load]] $load
  }
  set largest ""
  dict for {tap loads} $groups {
    if {$largest eq "" || [llength $loads] > [llength [dict get $groups $largest]]} {
      set largest $tap
    }
  }
  set kept_taps {}
  set kept_nets {}
  foreach tap $taps net $tap_nets {
    if {$net eq $largest || ([dict exists $groups $net] && [llength [dict get $groups $net]] >= 4)} {
      lappend kept_taps $tap
      lappend kept_nets $net
    }
  }
  dict for {tap loads} $groups {
    if {$tap in $kept_nets} continue
    dict unset groups $tap
    foreach load $loads {
      dict lappend groups [nearest_tap $kept_taps $kept_nets {*}[pin_centre $load]] $load
    }
  }
  lappend gated_nets [$gated getName]
  $inst setLocation {*}[median_place [dict get $groups $largest]]
  set part 0
  dict for {tap loads} $groups {
    if {$tap eq $largest} continue
    incr part
    set name "[$inst getName]_part$part"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    $clone setLocation {*}[median_place $loads]
    $clone setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated getName]_part$part"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $loads {
      $load disconnect
      $load connect $clone_net
    }
    lappend sinks [$clone findITerm CLK]
    lappend gated_nets [$clone_net getName]
    incr clones
  }
}
utl::info FLW 963 "Split clock gates into $clones more parts by region"

# Hang every register and clock gate on its nearest tap
set counts {}
foreach iterm $sinks {
  set nearest [nearest_tap $taps $tap_nets {*}[pin_centre $iterm]]
  $iterm connect $nearest
  dict incr counts [$nearest getName]
}
dict for {name count} $counts {
  utl::info FLW 961 "Tap $name: $count sinks"
}

# Double spacing on the trunk and the H-tree, which carry the clock across the
# die. Double width left non-rectangular shapes where the wide wires met their
# vias: 114 of the 126 violations left after five rounds of detailed routing
# were the rule that allows only rectangles, all on these nets.
create_ndr -name clock_trunk -spacing {*2} -width {*1}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
global_connect

# The tree builder grows trees under the taps, the clock gates and ring_clk
# only. It splits the net names at spaces, so they go as one plain string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [concat [lmap net $tap_nets {$net getName}] $gated_nets [[[$block findBTerm ring_clk] getNet] getName]]]]
utl::info FLW 962 "Clock plan: [llength $trunk_nets] trunk and H-tree nets, $leaves tile leaves,\
  [llength $tap_nets] region taps, [llength $gated_nets] clock gates"
