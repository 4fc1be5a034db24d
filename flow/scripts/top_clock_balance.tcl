# Top clock balancing

# The tree builder balances the clock gates and the tiles as macro sinks, and
# leaves whole gated branches up to 140 ps apart at the slow corner. Delay each
# early branch at its root, the clock gate's clock pin, the tile's clock pin or
# the free leaf buffer's input, with one buffer a round, until its registers'
# mean arrival is within half a buffer of the latest branch. The caller gives
# top_update_parasitics, which legalizes the new buffers and times them again.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Insertion delay inside the tile, from its slow view
set file [open $::env(TOP_VIEWS)/lin_tile_slow.lib]
set text [read $file]
close $file
set inside {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $type]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 995 "No $type in the tile's slow view"
  }
  lappend inside $value
}
set tile_inside [expr {([lindex $inside 0] + [lindex $inside 1]) / 2}]

source $::env(TOP_SCRIPTS)/clock_balance_procs.tcl

# Group the clk registers and tiles by branch root
proc branch_arrivals {tile_inside} {
  set groups {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "fakeram_256x128" || [string match ICG* $master]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$master eq "lin_tile"} {
      set root $iterm
      set arrival [expr {$arrival + $tile_inside}]
    } else {
      set root [branch_root $iterm]
    }
    if {$root eq "" || $root eq "NULL"} continue
    dict lappend groups $root $arrival
  }
  set means {}
  dict for {root values} $groups {
    dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc spread_summary {means} {
  set values [dict values $means]
  return [format "%d branches, mean arrival %.1f to %.1f ps" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Tap or tile leaf buffer above a branch root
proc branch_tap {root} {
  set net [$root getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]] || [string match clock_tile_* [$inst getName]]} {
      return [$inst findITerm A]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set delay_cell BUFx4_ASAP7_75t_L
set step 20.0
set means [branch_arrivals $tile_inside]
utl::info FLW 996 "Clock branches before balancing: [spread_summary $means]"

# Delay each early tap by a chain at its input, so that its latest branch
# meets the latest branch of all. A buffer's delay depends on its neighbours
# in the chain, so each round closes only part of the gap. Branches inside a
# tap follow below.
set added 0
for {set round 1} {$round <= 8} {incr round} {
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set latest {}
  dict for {root mean} $means {
    set tap [branch_tap $root]
    if {[info exists ::env(TOP_BALANCE_DEBUG)]} {
      puts [format "TAPBRANCH %-55s %-30s %.1f" "[[$root getInst] getName]/[[$root getMTerm] getName]" \
        [expr {$tap eq "" ? "-" : [[$tap getInst] getName]}] $mean]
    }
    if {$tap eq ""} continue
    if {![dict exists $latest $tap] || $mean > [dict get $latest $tap]} {
      dict set latest $tap $mean
    }
  }
  set count 0
  dict for {tap mean} $latest {
    set length [expr {int(0.6 * ($target - $mean) / $step)}]
    if {$length < 1} continue
    lassign [pin_place $tap] x y
    for {set index 0} {$index < $length} {incr index} {
      insert_delay $tap $delay_cell clock_tap_delay_${round}_${count}_$index $x $y
    }
    incr count
    incr added $length
  }
  if {$count == 0} {
    break
  }
  top_update_parasitics
  set means [branch_arrivals $tile_inside]
  utl::info FLW 999 "Tap round $round: $count taps delayed, [spread_summary $means]"
}

set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 1} {$round <= 10} {incr round} {
  set count 0
  dict for {root mean} $means {
    if {$target - $mean < $step / 2} continue
    set inst [$root getInst]
    set box [$root getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set pin [sta::find_pin "[$inst getName]/[[$root getMTerm] getName]"]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name clock_balance_${round}_$count -net_name clock_balance_${round}_$count
    incr count
  }
  if {$count == 0} {
    break
  }
  incr added $count
  top_update_parasitics
  set means [branch_arrivals $tile_inside]
  utl::info FLW 997 "Round $round: $count delay buffers, [spread_summary $means]"
  if {[info exists ::env(TOP_BALANCE_DEBUG)]} {
    dict for {root mean} $means {
      puts [format "BRANCH %-60s %.1f" "[[$root getInst] getName]/[[$root getMTerm] getName]" $mean]
    }
  }
}
utl::info FLW 998 "Added $added delay buffers towards [format %.1f $target] ps, [spread_summary $means]"
