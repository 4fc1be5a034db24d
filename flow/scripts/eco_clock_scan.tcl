# ECO clock and scan connections of the new flops

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_place.odb 7_0_base.sdc
source $::env(SCAN_PROCS_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]

set block [ord::get_db_block]

set added [read_names $::env(RESULTS_DIR)/7_1_netlist_added.txt]

# Sort the new flops by domain
set new_flops {core {} ring {}}
foreach name $added {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend new_flops [expr {[string match u_ring/* $name] ? "ring" : "core"}] $inst
  }
}
set roots [dict create core [[$block findBTerm clk] getNet] ring [[$block findBTerm ring_clk] getNet]]

# Join each new flop to the leaf of the nearest free-running scan flop of
# its domain, beside which the placement stage put it, so that
# the tree gets no new branch
set record [open $::env(RESULTS_DIR)/7_3_clock_scan.txt w]
set joined [dict create]
dict for {domain flops} $new_flops {
  set sinks [clock_sinks $block [dict get $roots $domain] $flops]
  if {![llength $sinks]} {
    utl::error FLW 1001 "ECO: no free-running register on the $domain clock"
  }
  foreach flop $flops {
    lassign [nearest_sink $sinks {*}[centre $flop] $joined] neighbour clock
    dict incr joined [$clock getName]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set count 0
    foreach iterm [$clock getITerms] {
      incr count [$iterm isInputSignal]
    }
    puts $record "clock [$flop getName] [$clock getName] sinks $count beside [$neighbour getName]"
    utl::info FLW 1002 "ECO: [$flop getName] joins clock leaf [$clock getName] ($count sinks) and the scan enable of [$neighbour getName]"
  }
}

# Order the new flops of a domain into units, a synchronizer's first stage
# ahead of its second, nearest first from a start point
proc order_units {flops x y} {
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[regexp {_sync/data_out} $name]} continue
    set members [list $flop]
    if {[regexp {^(.*_sync)/first_stage} $name -> owner]} {
      foreach other $flops {
        if {[string match "$owner/data_out*" [$other getName]]} {
          lappend members $other
        }
      }
      if {[llength $members] != 2} {
        utl::error FLW 1003 "ECO: no second stage for $name"
      }
    }
    lappend units [list $members {*}[centre $flop]]
  }
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $units]} {incr index} {
      lassign [lindex $units $index] members ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $units $best] members x y
    lappend ordered {*}$members
    set units [lreplace $units $best $best]
  }
  return $ordered
}

# Splice each new flop, or each synchronizer's pair, into the unused chain
# link nearest to it, between two scan flops of its domain and never inside a
# synchronizer. The new flops lie up to 370 um apart, and one chain through
# all of them left links of over 100 um on the flops' functional outputs.
proc chain_links {block new_cells ring} {
  set links {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
    if {[regexp {_sync/data_out} [$inst getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set from ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set from [$iterm getInst]
      }
    }
    if {$from eq "" || [lsearch -exact $new_cells $from] >= 0} continue
    if {[string match u_ring/* [$inst getName]] != $ring || [string match u_ring/* [$from getName]] != $ring} continue
    lappend links [list $from $inst {*}[centre $from] {*}[centre $inst]]
  }
  return $links
}
set all_new_flops [concat {*}[dict values $new_flops]]
set scan_links [dict create]
dict for {domain flops} $new_flops {
  set links [chain_links $block $all_new_flops [expr {$domain eq "ring"}]]
  if {![llength $links]} {
    utl::error FLW 1004 "ECO: no chain link on the $domain clock"
  }
  set ordered [order_units $flops 0 0]
  set used [dict create]
  set index 0
  while {$index < [llength $ordered]} {
    set unit [list [lindex $ordered $index]]
    if {[regexp {^(.*_sync)/first_stage} [[lindex $unit 0] getName]]} {
      lappend unit [lindex $ordered [expr {$index + 1}]]
    }
    incr index [llength $unit]
    lassign [centre [lindex $unit 0]] fx fy
    set best ""
    foreach link $links {
      lassign $link from to ax ay bx by
      if {[dict exists $used [$to getName]]} continue
      set distance [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $from $to $distance]
      }
    }
    if {$best eq ""} {
      utl::error FLW 1011 "ECO: no unused chain link for [[lindex $unit 0] getName]"
    }
    lassign $best from to
    dict set used [$to getName] 1
    set net [[$to findITerm SI] getNet]
    [$to findITerm SI] disconnect
    foreach flop $unit {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
        [$flop findITerm QN] connect $net
      }
    }
    [$to findITerm SI] connect $net
    dict lappend scan_links $domain {*}[lmap flop [concat $unit [list $to]] {$flop getName}]
    set names [lmap flop $unit {$flop getName}]
    puts $record "chain $domain [$from getName] -> [join $names { -> }] -> [$to getName]"
    utl::info FLW 1005 "ECO: spliced [join $names { and }] between [$from getName] and [$to getName]"
  }
}

# Buffer each new scan link longer than 60 um, with the first buffer beside the
# driving QN, which also drives functional logic, and the others at most 90 um
# apart along the path that runs first across and then up or down
set micron [$block getDbUnitsPerMicron]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_buffers {}
dict for {domain names} $scan_links {
  foreach name [lsort -unique $names] {
    set scan_in [[$block findInst $name] findITerm SI]
    set link [$scan_in getNet]
    set driver [net_driver $link]
    if {$driver eq ""} continue
    lassign [centre $driver] x0 y0
    lassign [centre [$scan_in getInst]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= 60 * $micron} continue
    set count [expr {int(ceil(double($length) / (90 * $micron)))}]
    lappend scan_buffers {*}[buffer_path $block $scan_buffer eco_scan [llength $scan_buffers] $link $scan_in $x0 $y0 $x1 $y1 $count]
    puts $record [format "scan buffers %d on the link to %s/SI, %.0f um" $count $name [expr {double($length) / $micron}]]
    utl::info FLW 1012 [format "ECO: %d buffers on the %.0f um scan link to %s/SI" $count [expr {double($length) / $micron}] $name]
  }
}

# Delay each new flop's data and scan inputs until hold slack is above the
# margin. The new flops hang on other leaves than the registers that feed
# them, up to 120 ps later at FF, and a compare beside its output register or
# a QN to SI link has too little logic to cover that. Placement estimates read
# such paths 10 to 25 ps away from the routed result, hence the margin. A
# buffer is added only while the pin keeps 60 ps of setup slack, and never
# between the two stages of a synchronizer.
set hold_margin 30.0
set setup_floor 60.0
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_limit 12
set hold_count 0
set hold_cells {}
estimate_parasitics -placement
set hold_pins {}
dict for {domain flops} $new_flops {
  foreach flop $flops {
    if {![regexp {_sync/data_out} [$flop getName]]} {
      lappend hold_pins "[$flop getName]/D"
    }
  }
}
dict for {domain names} $scan_links {
  foreach name $names {
    lappend hold_pins "$name/SI"
  }
}
foreach pin_name [lsort -unique $hold_pins] {
  set pin [get_pins $pin_name]
  set before_slack [get_property $pin slack_min]
  set added_here 0
  while {[get_property $pin slack_min] < $hold_margin} {
    if {$added_here == $hold_limit} {
      utl::error FLW 1006 "ECO: $pin_name holds [get_property $pin slack_min] ps after $added_here buffers"
    }
    if {[get_property $pin slack_max] < $setup_floor} {
      utl::warn FLW 1010 "ECO: $pin_name keeps hold slack [get_property $pin slack_min] ps, since its setup slack is [get_property $pin slack_max] ps"
      break
    }

    # Put a buffer between the pin's net and the pin, on the flop
    regexp {^(.*)/([^/]+)$} $pin_name -> name terminal
    set flop [$block findInst $name]
    set input [$flop findITerm $terminal]
    set link [$input getNet]
    set buffer [odb::dbInst_create $block $hold_buffer eco_hold_$hold_count]
    set delayed [odb::dbNet_create $block eco_hold_net_$hold_count]
    $input disconnect
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    lappend hold_cells $buffer
    incr hold_count
    incr added_here
    estimate_parasitics -placement
  }
  set after_slack [get_property $pin slack_min]
  puts $record "hold $pin_name buffers $added_here slack [format %.1f $before_slack] to [format %.1f $after_slack] ps"
  utl::info FLW 1007 "ECO: $pin_name hold slack [format %.1f $before_slack] ps, $added_here buffers, [format %.1f $after_slack] ps"
}
close $record

# Legalize the scan and hold buffers with every other cell locked
set placed_cells [concat $scan_buffers $hold_cells]
if {[llength $placed_cells]} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $placed_cells $inst] < 0} {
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
utl::info FLW 1008 "ECO: $hold_count hold buffers on the new data and scan inputs"
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/7_3_clock_scan.odb
