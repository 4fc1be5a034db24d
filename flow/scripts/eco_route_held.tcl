# ECO routing with held wires

set script_dir [file dirname [file normalize [info script]]]
set input $::env(ECO_ROUTE_INPUT)
set output $::env(ECO_ROUTE_OUTPUT)
set net_file $::env(ECO_ROUTE_NETS)
set work_dir [expr {[info exists ::env(ECO_ROUTE_WORK)] ? $::env(ECO_ROUTE_WORK) : "[file rootname $output]_eco_route"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
file mkdir $work_dir
set_thread_count $threads

# Name the decoder's opcodes
set opcode_names [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcode_names [set ::odb::dbWireDecoder_$name] $name
}

# Copy one net's wire from another database, path by path. Junction ids are
# mapped, because the new encoding numbers its own.
proc copy_wire {source_net target_net} {
  global opcode_names
  set block [$target_net getBlock]
  set tech [[$block getDataBase] getTech]
  set source_wire [$source_net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $source_wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target_net]
  set junctions [dict create]
  set branch -1
  while {1} {
    set opcode [dict get $opcode_names [$decoder next]]
    set id [$decoder getJunctionId]
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set rule {}
        if {[dict get $opcode_names [$decoder peek]] eq "RULE"} {
          $decoder next
          set rule_name [[[$decoder getRule] getNonDefaultRule] getName]
          set target_rule [$block findNonDefaultRule $rule_name]
          if {$target_rule == "NULL"} {
            set target_rule [$tech findNonDefaultRule $rule_name]
          }
          set rule [$target_rule getLayerRule $layer]
        }
        switch $opcode {
          PATH {
            $encoder newPath $layer $type {*}$rule
          }
          JUNCTION {
            set branch [dict get $junctions [$decoder getJunctionValue]]
            set branch_rule $rule
          }
          SHORT {
            $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] $layer $type {*}$rule
          }
          VWIRE {
            $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] $layer $type {*}$rule
          }
        }
      }
      POINT - POINT_EXT {
        set point [expr {$opcode eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        if {$branch < 0} {
          dict set junctions $id [$encoder addPoint {*}$point]
        } elseif {$opcode eq "POINT"} {
          # The decoder repeats the junction's point at the start of a branch
          $encoder newPath $branch $type {*}$branch_rule
          dict set junctions $id $branch
          set branch -1
        } else {
          $encoder newPathExt $branch [lindex $point 2] $type {*}$branch_rule
          dict set junctions $id $branch
          set branch -1
        }
      }
      TECH_VIA {
        dict set junctions $id [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via == "NULL"} {
          error "eco_route: block via [[$decoder getVia] getName] of net [$source_net getName] is missing"
        }
        dict set junctions $id [$encoder addVia $via]
      }
      RECT {
        # Read the patch's offsets from the wire, because getRect has no Tcl binding
        $encoder addRect {*}[lmap offset {0 1 2 3} {$source_wire getData [expr {$id + $offset}]}]
      }
      ITERM {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      END_DECODE {
        break
      }
      default {
        error "eco_route: unexpected $opcode in the wire of net [$source_net getName]"
      }
    }
  }
  $encoder end

  # Check the copy's size against the source
  set target_wire [$target_net getWire]
  if {[$source_wire length] != [$target_wire length] || [$source_wire count] != [$target_wire count]} {
    error "eco_route: the copy of net [$source_net getName] differs from its source"
  }
}

# Read the database and the changed nets
set start [clock seconds]
puts "eco_route: reading $input"
read_db $input
set block [ord::get_db_block]
set channel [open $net_file]
set names [lsearch -all -inline -not -exact [lsort -unique [split [string trim [read $channel]] \n]] {}]
close $channel
set routable 0
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL"} { error "eco_route: net $name is not in $input" }
  if {[$net isSpecial]} { error "eco_route: net $name is special" }
  if {[$net getWire] != "NULL"} {
    puts "eco_route: net $name has a wire, which is removed"
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1} { incr routable }
}
puts "eco_route: [llength $names] changed nets, $routable with two or more pins"

# Read the held nets that an earlier round's check found beside the changed
# wires. They stay regular with their own wires, which the router keeps
# except where it must repair them.
set kept {}
if {[info exists ::env(ECO_ROUTE_KEEP)] && [file exists $::env(ECO_ROUTE_KEEP)]} {
  set channel [open $::env(ECO_ROUTE_KEEP)]
  foreach name [lsort -unique [split [string trim [read $channel]] \n]] {
    if {$name eq "" || [lsearch -exact $names $name] >= 0} continue
    set net [$block findNet $name]
    if {$net == "NULL"} { error "eco_route: net $name is not in $input" }
    if {[$net isSpecial]} { error "eco_route: net $name is special" }
    lappend kept $name
  }
  close $channel
}
puts "eco_route: [llength $kept] held nets routed again from their own wires"
set regular_file $work_dir/eco_route_regular.txt
set channel [open $regular_file w]
puts $channel [join [concat $names $kept] \n]
close $channel

# Write the reference DEF
set before_def $work_dir/eco_route_before.def
write_def $before_def

# Route the changed nets in a scratch session
puts "eco_route: routing in a scratch session"
set scratch_start [clock seconds]
set ::env(ECO_ROUTE_DEF) $before_def
set ::env(ECO_ROUTE_SCRATCH) $work_dir/eco_route_scratch.odb
set ::env(ECO_ROUTE_DRC) $work_dir/eco_route_drc.rpt
set ::env(ECO_ROUTE_NETS) $regular_file
set ::env(NUM_CORES) $threads
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec $openroad -exit -no_init -no_splash -threads $threads $script_dir/eco_route_scratch.tcl >@ stdout 2>@ stderr
puts "eco_route: scratch session done in [expr {[clock seconds] - $scratch_start}] s"

# Copy the new wires into the input database
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $::env(ECO_ROUTE_SCRATCH)
set scratch_block [[$scratch_db getChip] getBlock]
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  set source_net [$scratch_block findNet $name]
  if {[$source_net getWire] != "NULL"} {
    copy_wire $source_net $net
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted $name
  }
}
foreach name $kept {
  set net [$block findNet $name]
  set source_net [$scratch_block findNet $name]
  if {[$source_net getWire] == "NULL"} {
    lappend unrouted $name
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  copy_wire $source_net $net
}
odb::dbDatabase_destroy $scratch_db
if {[llength $unrouted] > 0} {
  error "eco_route: [llength $unrouted] changed nets are not routed: [lrange $unrouted 0 9]"
}
puts "eco_route: copied the wires of $routable changed and [llength $kept] kept nets"

# Write the result under a scratch name until the comparison and the check
# pass
set result $work_dir/eco_route_result.odb
write_db $result
set after_def $work_dir/eco_route_after.def
write_def $after_def

# Compare every other wire and every placement
set ::env(ECO_ROUTE_BEFORE) $before_def
set ::env(ECO_ROUTE_AFTER) $after_def
exec tclsh $script_dir/eco_route_compare.tcl >@ stdout 2>@ stderr

# Check the spliced wires with every net regular. The scratch router holds the
# other nets as special wires and applies fewer spacing rules against them,
# such as corner spacing on M2 and M3. A held net that meets a changed net in
# a violation is kept regular in the next round, from its own wires, and the
# changed nets in such violations are routed again from scratch there.
# Violations of one net alone are left out, because the release's own wires
# give such markers here too.
set xmin 1e12
set ymin 1e12
set xmax -1e12
set ymax -1e12
foreach name [concat $names $kept] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymax [expr {max($ymax, [$box yMax])}]
  }
}
set check_report $work_dir/eco_route_check.rpt
set check_start [clock seconds]
drt::check_drc -box [list $xmin $ymin $xmax $ymax] -output_file $check_report -marker_name eco_route
set channel [open $check_report]
set report [read $channel]
close $channel
set changed_names [dict create]
foreach name [concat $names $kept] {
  dict set changed_names $name 1
}
set supply_names [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    dict set supply_names [$net getName] 1
  }
}
set blocking [dict create]
set violating [dict create]
set against 0
set pieces [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*} $report]
foreach piece $pieces {
  set sources [lmap {match name} [regexp -all -inline {net:(\S+)} $piece] {set name}]
  if {[llength [lsort -unique $sources]] < 2} continue
  set touches_changed 0
  foreach name $sources {
    if {[dict exists $changed_names $name]} {
      set touches_changed 1
    }
  }
  if {!$touches_changed} continue
  incr against
  foreach name $sources {
    if {[dict exists $changed_names $name]} {
      dict set violating $name 1
    } elseif {![dict exists $supply_names $name]} {
      dict set blocking $name 1
    }
  }
}
puts "eco_route: check of the spliced wires in [expr {[clock seconds] - $check_start}] s, [llength $pieces] markers, $against between a changed net and another"
if {$against > 0} {
  if {[dict size $blocking] == 0} {
    error "eco_route: $against violations between changed nets alone, see $check_report"
  }
  puts "eco_route: held nets beside the changed wires: [join [dict keys $blocking] { }]"
  puts "eco_route: changed nets in the checked violations: [join [dict keys $violating] { }]"
  puts "eco_route: see $check_report"
  puts "eco_route: spliced database $result"
  exit 1
}

file rename -force $result $output
puts "eco_route: wrote $output in [expr {[clock seconds] - $start}] s"
