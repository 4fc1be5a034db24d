# ECO helper procedures

# Read the first word of each line, keeping the backslashes of bus names
proc read_names {path} {
  set file [open $path]
  set names [lmap line [split [string trim [read $file]] "\n"] {lindex [split $line " "] 0}]
  close $file
  return $names
}

# Trace a clock net up through buffers and inverters to its root. A net
# behind a clock gate has no root, since the new flops run on the free clock.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  if {[$net getBTermCount]} {
    set root $net
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUFx|CKINVDCx|INVx|HB)} $master]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set root [clock_root [$input getNet]]
          }
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# List the scan flops on the free-running clock of a root, each with its
# leaf net, centre and the number of new flops that its leaf may take: one
# for every four sinks, from one up to three. Leaves driven by a cell weaker
# than x4 are left out, because an added pin moves a weak driver's arrival
# the most. Clock gates are left out too: the net at a gate's clock input is
# balanced for the gate, a gate and a leaf buffer earlier than the registers
# behind it, and try 6 put 17 of the 26 new flops on such nets, which made the core
# skew at SS 140.5 ps against the 100 ps limit.
proc clock_sinks {block root skip} {
  set sinks {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [lsearch -exact $skip $inst] >= 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
    set count 0
    set strength 0
    foreach iterm [$clock getITerms] {
      incr count [$iterm isInputSignal]
      if {[$iterm isOutputSignal]} {
        regexp {x(\d+)} [[[$iterm getInst] getMaster] getName] -> strength
      }
    }
    if {$strength < 4} continue
    lappend sinks [list $inst $clock {*}[centre $inst] [expr {max(1, min(3, $count / 4))}]]
  }
  return $sinks
}

# Find the sink nearest to a point whose leaf can take another new flop, as
# {inst net distance}
proc nearest_sink {sinks x y joined} {
  set best ""
  foreach sink $sinks {
    lassign $sink inst net sx sy limit
    if {[dict exists $joined [$net getName]] && [dict get $joined [$net getName]] >= $limit} continue
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $inst $net $distance]
    }
  }
  return $best
}

# Return the instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Put a number of buffers between a net and one of its sink pins, along the
# path from (x0, y0) to (x1, y1) that runs first across and then up or down,
# named from the given index on, and return them
proc buffer_path {block master prefix index input sink x0 y0 x1 y1 count} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set across [expr {abs($x1 - $x0)}]
  set buffers {}
  $sink disconnect
  for {set step 0} {$step < $count} {incr step} {
    set distance [expr {$step * $length / $count}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]
    }
    set number [expr {$index + $step}]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$number]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block ${prefix}_net_$number]
    [$buffer findITerm Y] connect $input
    lappend buffers $buffer
  }
  $sink connect $input
  return $buffers
}
