# Top clock leaf repair on global routes

# Placement parasitics take a clock wire straight across a tile, where the
# route must go round it in a channel. Some leaves then reach registers with a
# slow edge (up to 400 ps at SS). Give the slow sinks of each such leaf a copy
# of the leaf buffer at their centre, fed from the leaf buffer's own input, so
# that they stay at the depth of the rest. A buffer in series with them made
# them up to 38 ps later than every other register. Where the leaf's driver is
# a clock gate, the slow sinks get a BUFx12 in series instead. Repeat once.
#
# The limit is at SS, on these global routes. Sign-off's limit is 60 ps at TT,
# where a clock pin's slew is about 6% under its slew at SS, and the estimate
# here read 64.8 ps on a pin that the extraction of the detailed routes read
# at 66.7 ps at SS and sign-off at 62.5 ps at TT. 55 ps at SS keeps about 9 ps
# at TT for the difference between the estimate and the extraction.
set slew_limit 55.0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

for {set round 1} {$round <= 2} {incr round} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "lin_tile" || $master eq "fakeram_256x128"} continue
    if {[get_property $pin slew_max_rise] > $slew_limit} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $slow] == 0} {
    break
  }

  # Open the incremental routing before the netlist changes, so that the
  # global router knows the new nets when the placer moves their cells
  global_route -start_incremental
  set count 0
  set copies 0
  dict for {net pins} $slow {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set name clock_leaf_${round}_$count
    incr count

    # Find the leaf's driver and its input. The net is taken from a sink pin,
    # because a name with escaped brackets is not found by name.
    set leaf [get_nets -of_objects [lindex $pins 0]]
    set driver ""
    foreach term [[sta::sta_to_db_net $leaf] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    set input "NULL"
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $leaf -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name
      continue
    }

    # Copy the leaf buffer beside the slow sinks and move them onto it
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    [$copy findITerm A] connect [$input getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  global_connect
  utl::info FLW 985 "Round $round: [llength [concat {*}[dict values $slow]]] slow clock pins on $count leaves, $copies leaf buffers copied"
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_leaves.rpt

  # Estimate from placement once before the routes. The edits above bypass the
  # resizer, so the estimator keeps their nets as stale, and only a placement
  # estimate clears that list. Left stale, the next repair stops with EST-0104.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
