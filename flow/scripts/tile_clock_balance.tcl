# Tile clock balancing

# The tree builder gives each clock gate a subtree of its own and balances the
# gates as plain sinks, which leaves whole subtrees about 20 ps apart at SS.
# Each gate's clock pin gets a delay buffer, whose cell is chosen so that the
# subtree's latest register meets a common target at SS and at FF. The caller
# gives tile_update_parasitics, which legalizes the new buffers and times them
# again.

source [file join [file dirname [info script]] clock_balance_procs.tcl]
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Time the built tree. The constraints that the caller reads next do the same.
set_propagated_clock [all_clocks]

# Shift of a subtree at SS and FF (ps) with each cell alone at its gate's clock
# pin, as read on the placed tile. The buffer sharpens the edge at the gate, so
# a gate that had a slow edge gains up to 3 ps less.
set delay_cells {
  BUFx6f_ASAP7_75t_SL {5.9 4.2}
  BUFx4f_ASAP7_75t_SL {7.2 4.7}
  BUFx6f_ASAP7_75t_L {11.0 5.9}
  BUFx4f_ASAP7_75t_L {12.9 6.7}
  BUFx3_ASAP7_75t_L {14.0 7.1}
  BUFx8_ASAP7_75t_SL {15.0 10.1}
  BUFx2_ASAP7_75t_L {17.5 8.8}
  BUFx5_ASAP7_75t_L {18.9 10.6}
  BUFx8_ASAP7_75t_L {20.5 12.0}
  BUFx4f_ASAP7_75t_R {22.8 11.0}
  BUFx4_ASAP7_75t_L {23.5 13.2}
  BUFx2_ASAP7_75t_R {28.5 13.5}
}

# Clock arrival window of each subtree at SS and FF, midway between early and
# late as sign-off takes it
proc subtree_windows {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set root [branch_root [sta::sta_to_db_pin $pin]]
    dict lappend arrivals $root [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
  set windows {}
  dict for {root pairs} $arrivals {
    set window [list [llength $pairs]]
    foreach index {0 1} {
      set values [lmap pair $pairs {lindex $pair $index}]
      lappend window [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
    }
    dict set windows $root $window
  }
  return $windows
}

proc window_summary {windows} {
  set text {}
  foreach {corner low high} {SS 1 3 FF 4 6} {
    set lows [lmap window [dict values $windows] {lindex $window $low}]
    set highs [lmap window [dict values $windows] {lindex $window $high}]
    set first [tcl::mathfunc::min {*}$lows]
    set last [tcl::mathfunc::max {*}$highs]
    lappend text [format "%s %.1f to %.1f ps (spread %.1f)" $corner $first $last [expr {$last - $first}]]
  }
  return [join $text ", "]
}

# Distance of a subtree's latest register from the target, with FF scaled to
# SS by the ratio of the mean arrivals. Passing the target counts double, and
# at SS by more than 0.5 ps not at all, so that the latest arrival doesn't grow.
proc balance_cost {room_slow room_fast scale} {
  if {$room_slow < -0.5} {
    return 1e9
  }
  set slow [expr {$room_slow < 0 ? -2.0 * $room_slow : $room_slow}]
  set fast [expr {$scale * ($room_fast < 0 ? -2.0 * $room_fast : $room_fast)}]
  return [expr {max($slow, $fast)}]
}

set windows [subtree_windows]
set first_windows $windows
utl::info FLW 904 "Clock subtrees before balancing: [dict size $windows], [window_summary $windows]"

# Give every gate a delay buffer, then change the cells until none brings its
# subtree closer to the target. The early gates alone were buffered at first,
# but a buffer has a third to a half of the gate's clock pin capacitance, and
# the tree above the other gates came up to 12 ps earlier. The target is first
# the latest subtree with the fastest cell, then the latest register, and it
# never rises, so that errors of the table can't pull it up round by round.
set mean_slow [tcl::mathop::+ {*}[lmap window [dict values $windows] {lindex $window 2}]]
set mean_fast [tcl::mathop::+ {*}[lmap window [dict values $windows] {lindex $window 5}]]
set scale [expr {$mean_slow / $mean_fast}]
lassign [lindex $delay_cells 1] fastest_slow fastest_fast
lassign [lindex $delay_cells end] slowest_slow slowest_fast
set target_slow [expr {$fastest_slow + [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 3}]]}]
set target_fast [expr {$fastest_fast + [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 6}]]}]
set delays {}
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set steps {}
  set changes 0

  # Find the room of each subtree's last delay buffer below the target
  if {$round > 1} {
    set target_slow [expr {min($target_slow, [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 3}]])}]
    set target_fast [expr {min($target_fast, [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 6}]])}]
  }
  set rooms {}
  dict for {root window} $windows {
    lassign {0.0 0.0} current_slow current_fast
    if {[dict exists $delays $root]} {
      set last [lindex [dict get $delays $root] end]
      lassign [dict get $delay_cells [[$last getMaster] getName]] current_slow current_fast
    }
    dict set rooms $root [list [expr {$target_slow - [lindex $window 3] + $current_slow}] \
      [expr {$target_fast - [lindex $window 6] + $current_fast}] $current_slow $current_fast]
  }

  dict for {root room} $rooms {
    lassign $room room_slow room_fast current_slow current_fast

    # Weigh each cell in place of the last delay buffer, and one more where the
    # slowest cell falls short
    set best_action ""
    set best_cost 1e9
    if {[dict exists $delays $root]} {
      set best_cost [balance_cost [expr {$room_slow - $current_slow}] [expr {$room_fast - $current_fast}] $scale]
    }
    dict for {cell shifts} $delay_cells {
      lassign $shifts shift_slow shift_fast
      if {[dict exists $delays $root]} {
        set cost [balance_cost [expr {$room_slow - $shift_slow}] [expr {$room_fast - $shift_fast}] $scale]
        if {$cost < $best_cost - 0.5} {
          set best_cost $cost
          set best_action [list swap $cell]
        }
        if {$room_slow < $slowest_slow + $fastest_slow} {
          continue
        }
        set cost [balance_cost [expr {$room_slow - $current_slow - $shift_slow}] \
          [expr {$room_fast - $current_fast - $shift_fast}] $scale]
      } else {
        set cost [balance_cost [expr {$room_slow - $shift_slow}] [expr {$room_fast - $shift_fast}] $scale]
      }
      if {$cost < $best_cost - 0.5} {
        set best_cost $cost
        set best_action [list add $cell]
      }
    }
    if {$best_action ne ""} {
      lappend steps $root {*}$best_action
    }
    if {[info exists ::env(TILE_BALANCE_DEBUG)]} {
      puts [format "SUBTREE %-56s room SS %5.1f FF %5.1f now %4.1f %s" [[$root getInst] getName] $room_slow $room_fast \
        $current_slow $best_action]
    }
  }

  # Insert the new buffers ahead of the cell changes, because the estimator
  # refuses an insertion after a cell change until it has run again
  foreach {root action cell} $steps {
    if {$action eq "add"} {
      set name clock_delay_${round}_$changes
      lassign [pin_place $root] x y
      insert_delay $root $cell $name $x $y
      foreach term [[$root getNet] getITerms] {
        if {[$term isOutputSignal]} {
          dict lappend delays $root [$term getInst]
        }
      }
      incr added
      incr changes
    }
  }
  foreach {root action cell} $steps {
    if {$action eq "swap"} {
      replace_cell [get_cells [[lindex [dict get $delays $root] end] getName]] $cell
      incr changes
    }
  }
  if {$changes == 0} {
    break
  }
  tile_update_parasitics
  set windows [subtree_windows]
  utl::info FLW 905 "Round $round: $changes delay buffers added or changed, [window_summary $windows]"
}

# Report each subtree
utl::info FLW 906 "Added $added delay buffers, [window_summary $windows]"
puts [format "%-56s %9s  %-40s %22s %22s" subtree registers "delay cells" "SS mean before, after" "FF mean before, after"]
dict for {root window} $windows {
  set cells {}
  if {[dict exists $delays $root]} {
    set cells [lmap inst [dict get $delays $root] {[$inst getMaster] getName}]
  }
  set before [dict get $first_windows $root]
  puts [format "%-56s %9d  %-40s %10.1f %10.1f %10.1f %10.1f" [[$root getInst] getName] [lindex $window 0] \
    [join [string map {_ASAP7_75t {}} $cells] " "] [lindex $before 2] [lindex $window 2] [lindex $before 5] [lindex $window 5]]
}
