# ECO placement of the new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_netlist.odb 7_0_base.sdc
source $::env(SCAN_PROCS_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Read the cells that the netlist stage added
set added [read_names $::env(RESULTS_DIR)/7_1_netlist_added.txt]

# Swap the new flops for their scan twins before placement, since the scan
# flop is wider. The scan stage joins SE and SI to their nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach name $added {
  set inst [$block findInst $name]
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
swap_to_scan $block $flops $scan_enable 990
foreach flop $flops {
  [[$block findInst [$flop getName]] findITerm SE] disconnect
}
utl::info FLW 991 "ECO: swapped [llength $flops] new flops to scan flops"

# Remove the fill, which gives way to the new cells and is placed again later
remove_fillers

# Anchor each domain's synchronizers beside the registers that they serve
proc anchor {block pattern} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    utl::error FLW 992 "ECO: no register matches $pattern"
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set anchors [dict create \
  core [anchor $block {^u_output/}] \
  ring [anchor $block {^u_ring/ring_(ack|err)}]]

# Move each new input on a buffer chain of the release to the chain's first
# buffered net. The port nets of sample_out run through up to four buffers to
# the east edge, and a compare there starts 230 ps after one beside the output
# registers. The first buffer's net keeps the new load off the register's own
# inverter, which also drives the port, unless that net is the port's.
proc buffer_driver {net new_cells} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUFx|HB)} [[$inst getMaster] getName]] && [lsearch -exact $new_cells $inst] < 0} {
      return $inst
    }
  }
  return ""
}
proc buffer_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
set all_new [lmap name $added {$block findInst $name}]
set chain_inputs 0
foreach inst $all_new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set first $net
    while {[set buffer [buffer_driver $first $all_new]] ne ""} {
      set upstream [buffer_input $buffer]
      if {$upstream eq "NULL" || ([buffer_driver $upstream $all_new] eq "" && ![$first getBTermCount])} break
      set first $upstream
    }
    if {$first ne $net} {
      $iterm disconnect
      $iterm connect $first
      incr chain_inputs
    }
  }
}
utl::info FLW 997 "ECO: moved $chain_inputs new inputs to the first buffered net of their chain"

# Put a small buffer beside the driver of each release net that runs to an
# output port through buffers and inverters alone, and move the net's new
# loads behind it. Hung on the port's path, the compares took 40 to 48 ps from
# three sample_out ports in placement estimates.
proc reaches_port {net depth} {
  if {[$net getBTermCount]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUFx|INVx|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set port_taps [dict create]
foreach inst $all_new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch -exact $all_new $driver] >= 0 || ![reaches_port $net 6]} continue
    dict lappend port_taps [$net getName] $iterm
  }
}
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
set tap_buffers {}
dict for {name iterms} $port_taps {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set index [llength $tap_buffers]
  set buffer [odb::dbInst_create $block $tap_master eco_tap_buffer_$index]
  set tapped [odb::dbNet_create $block eco_tap_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tapped
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tapped
  }
  lappend tap_buffers [list $buffer [centre $driver]]
}
utl::info FLW 987 "ECO: [llength $tap_buffers] buffers keep the new loads off the paths to output ports"

# Start every new cell at its domain's anchor
set new_cells {}
foreach name $added {
  set inst [$block findInst $name]
  set domain [expr {[string match u_ring/* $name] ? "ring" : "core"}]
  dict set position $name [dict get $anchors $domain]
  dict set fixed $name [regexp {_sync/} $name]
  lappend new_cells $inst
}

# Start each port tap buffer beside its driver, and keep it there
foreach entry $tap_buffers {
  lassign $entry buffer point
  dict set position [$buffer getName] $point
  dict set fixed [$buffer getName] 1
  lappend new_cells $buffer
}

# Fix each new flop that samples release logic beside the drivers of the
# release nets in its input cone, so that the compare ahead of it stays short
# and the long wire falls in the next cycle. Nets of more than 40 pins, such
# as resets, are left out.
proc release_drivers {flop new_cells} {
  set points {}
  set queue [list $flop]
  set visited [list $flop]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ($inst eq $flop && [[$iterm getMTerm] getName] ne "D")} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 40} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getInst]
        if {[lsearch -exact $new_cells $driver] < 0} {
          lappend points [centre $driver]
        } elseif {![string match DFF* [[$driver getMaster] getName]] && ![string match SDF* [[$driver getMaster] getName]] \
          && [lsearch -exact $visited $driver] < 0} {
          lappend visited $driver
          lappend queue $driver
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [centre $bterm]
      }
    }
  }
  return $points
}
set sampling 0
foreach inst $new_cells {
  set name [$inst getName]
  if {[dict get $fixed $name] || ![string match SDF* [[$inst getMaster] getName]]} continue
  set points [release_drivers $inst $new_cells]
  if {![llength $points]} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set position $name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  dict set fixed $name 1
  incr sampling
  utl::info FLW 989 "ECO: $name fixed beside [llength $points] release drivers"
}
utl::info FLW 988 "ECO: fixed $sampling new flops beside the release logic that they sample"

# Pull the other cells to the centre of the pins that they connect to,
# leaving out clock, scan enable and nets of more than 40 pins
proc pin_position {iterm position} {
  set name [[$iterm getInst] getName]
  if {[dict exists $position $name]} {
    return [dict get $position $name]
  }
  return [centre [$iterm getInst]]
}
proc pull {new_cells position_name fixed} {
  upvar $position_name position
  for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_cells {
      set name [$inst getName]
      if {[dict get $fixed $name]} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 40} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [pin_position $other $position] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          lassign [centre $bterm] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set position $name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
}
pull $new_cells position $fixed

# Move each new flop beside the nearest free-running scan flop of its
# domain, whose leaf will clock it. A flop far from its leaf lengthens
# the leaf's wire, which made the leaf's registers up to 48 ps later in
# placement estimates. Its data connections are buffered below where long.
set roots [dict create core [[$block findBTerm clk] getNet] ring [[$block findBTerm ring_clk] getNet]]
set joined [dict create]
set snapped 0
foreach domain {core ring} {
  set sinks [clock_sinks $block [dict get $roots $domain] $new_cells]
  foreach inst $new_cells {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match u_ring/* [$inst getName]] != ($domain eq "ring")} continue
    set best [nearest_sink $sinks {*}[dict get $position [$inst getName]] $joined]
    if {$best eq ""} continue
    lassign $best sink clock distance
    dict incr joined [$clock getName]
    dict set position [$inst getName] [centre $sink]
    incr snapped
  }
}
utl::info FLW 986 "ECO: moved $snapped new flops beside a clock sink of their domain"

# Pull the other cells again, between the flops where they now stand
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set fixed [$inst getName] 1
  }
}
pull $new_cells position $fixed

# Lock every existing cell, then legalize the new ones around them
proc legalize {block new_cells} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
legalize $block $new_cells

# Join each new input on a buffered net of the release to the copy of that
# net nearest to it, found downstream through the release's own buffers, so
# that a new load never hangs a long branch on a tree's root net
proc buffer_copies {net new_cells} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUFx|HB)} [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend copies {*}[buffer_copies [$output getNet] $new_cells]
      }
    }
  }
  return $copies
}
proc nearest_pin_distance {net x y skip} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    lassign [centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set moved_inputs 0
foreach inst $new_cells {
  if {[string match eco_tap_buffer_* [$inst getName]]} continue
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver_inst [net_driver $net]
    if {$driver_inst eq "" || [lsearch -exact $new_cells $driver_inst] >= 0} continue
    set best $net
    set best_distance [nearest_pin_distance $net $x $y $inst]
    foreach copy [lrange [buffer_copies $net $new_cells] 1 end] {
      set distance [nearest_pin_distance $copy $x $y $inst]
      if {$distance ne "" && $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
      utl::info FLW 995 "ECO: [$inst getName]/[[$iterm getMTerm] getName] joins [$best getName] in place of [$net getName]"
    }
  }
}
utl::info FLW 996 "ECO: joined $moved_inputs new inputs to nearer copies of their nets"

# Buffer each new connection longer than 100 um, and each new cell on a
# release net that lies over 60 um from the net's other pins, since many
# release drivers are of the smallest size. The first buffer stands beside the driver, and the
# others split the rest into equal runs of at most 90 um. The buffers go along
# the path that runs first across and then up or down, which keeps the flag's
# crossings inside the die below the notch, and the legalizer puts them in
# the free rows of the channels.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set limit [expr {100 * $micron}]
set release_limit [expr {60 * $micron}]
set step [expr {90 * $micron}]
set connections {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink ne $iterm && [$sink isInputSignal]} {
          lappend connections [list $iterm $sink $limit]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [lsearch -exact $new_cells [$driver getInst]] < 0} {
          lappend connections [list $driver $iterm $release_limit]
        }
      }
    }
  }
}
set buffer_count 0
set buffered_nets {}
foreach connection $connections {
  lassign $connection driver sink connection_limit
  set net [$driver getNet]
  lassign [centre [$driver getInst]] x0 y0
  lassign [centre [$sink getInst]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set reach $length
  if {$connection_limit == $release_limit} {
    set reach ""
    foreach other [$net getITerms] {
      if {[lsearch -exact $new_cells [$other getInst]] >= 0} continue
      lassign [centre [$other getInst]] px py
      set distance [expr {abs($px - $x1) + abs($py - $y1)}]
      if {$reach eq "" || $distance < $reach} {
        set reach $distance
      }
    }
  }
  if {$reach <= $connection_limit} continue
  set count [expr {int(ceil(double($length) / $step))}]
  lappend new_cells {*}[buffer_path $block $buffer_master eco_crossing [expr {$buffer_count + 1}] $net $sink $x0 $y0 $x1 $y1 $count]
  incr buffer_count $count
  lappend buffered_nets [format "%s to %s: %.0f um, %d buffers" [$net getName] \
    [[$sink getInst] getName]/[[$sink getMTerm] getName] [expr {double($length) / $micron}] $count]
}
foreach line $buffered_nets {
  utl::info FLW 993 "ECO: buffered $line"
}
if {$buffer_count} {
  legalize $block $new_cells
}

# Size the new gates and flops for their wires. Synthesis mapped the cones
# with the smallest cells, and after placement many of them drive 50 um or
# more.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set resized 0
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x(\d+)_ASAP7_75t_([RL])$} $master -> function strength flavour]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq ""} continue
  set span [expr {double([net_span $output]) / $micron}]
  set wanted [expr {$span > 60 ? 4 : ($span > 25 ? 2 : $strength)}]
  if {[string match SDF* $function]} {
    set wanted [expr {min($wanted, 2)}]
  }
  for {set size $wanted} {$size > $strength} {incr size -1} {
    set bigger [$db findMaster ${function}x${size}_ASAP7_75t_$flavour]
    if {$bigger ne "NULL"} {
      $inst swapMaster $bigger
      incr resized
      break
    }
  }
}
utl::info FLW 998 "ECO: sized up $resized new gates for their wires"
legalize $block $new_cells

# Report where the new cells went
set file [open $::env(RESULTS_DIR)/7_2_place_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}
close $file
utl::info FLW 994 "ECO: placed [llength $new_cells] new cells, $buffer_count of them crossing buffers"
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/7_2_place.odb
