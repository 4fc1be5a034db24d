# Core chains ending beside their scan_out pins

# Stitch the chains as in the release
source $::env(TOP_SCRIPTS)/top_scan_stitch.tcl

# Elements of a chain in order, each with the net that leaves it
proc grade_chain {block chain} {
  set inner [[[$block findInst "scan_port_buffer_scan_in_$chain"] findITerm Y] getNet]
  set end [[$block findInst "scan_port_buffer_scan_out_$chain"] findITerm A]
  set elements {}
  set net $inner
  while {$net ne [$end getNet]} {
    set next NULL
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match {scan_in\[*\]} $pin]} {
        set next $iterm
        break
      }
    }
    if {$next eq "NULL"} {
      utl::error FLW 995 "Chain $chain breaks at net [$net getName]"
    }
    set inst [$next getInst]
    if {[[$inst getMaster] getName] eq "lin_tile"} {
      set net [[$inst findITerm "scan_out\[3\]"] getNet]
    } else {
      set net [[$inst findITerm QN] getNet]
    }
    lappend elements [list $inst $net]
  }
  return $elements
}

# Move the chain's flop nearest its scan_out pin to the end of the chain
set distance_before 0
set distance_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  set elements [grade_chain $block $chain]
  lassign [centre [$block findBTerm "scan_out\[$chain\]"]] pin_x pin_y
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $elements]} {incr index} {
    set inst [lindex $elements $index 0]
    if {[[$inst getMaster] getName] eq "lin_tile" || [string match *_sync/* [$inst getName]]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [centre [lindex $elements end 0]] x y
  set last_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  incr distance_before $last_distance
  incr distance_after $best_distance
  if {$best == [llength $elements] - 1} continue

  # Close the gap that the flop leaves, then hang it after the last element
  set flop [lindex $elements $best 0]
  set before [expr {$best == 0 ? [[[$block findInst "scan_port_buffer_scan_in_$chain"] findITerm Y] getNet] : [lindex $elements $best-1 1]}]
  set after [lindex $elements $best+1 0]
  set after_pin [expr {[[$after getMaster] getName] eq "lin_tile" ? "scan_in\[0\]" : "SI"}]
  set last_net [lindex $elements end 1]
  set flop_net [lindex $elements $best 1]
  link $block [$after findITerm $after_pin] $before
  link $block [$flop findITerm SI] $last_net
  link $block [[$block findInst "scan_port_buffer_scan_out_$chain"] findITerm A] $flop_net
  utl::info FLW 996 [format "Chain %d ends on %s, %.1f um from scan_out\[%d\] instead of %.1f um" $chain \
    [$flop getName] [expr {$best_distance / 1000.0}] $chain [expr {$last_distance / 1000.0}]]
}
utl::info FLW 997 [format "Chain ends to their scan_out pins: %.0f um in all, from %.0f um" \
  [expr {$distance_after / 1000.0}] [expr {$distance_before / 1000.0}]]
