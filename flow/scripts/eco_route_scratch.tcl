# ECO routing scratch session

# Read the libraries and the reference DEF. A session read from the .odb
# crashes in the detailed router's access point update.
set lefs [expr {[info exists ::env(ECO_ROUTE_LEFS)] ? $::env(ECO_ROUTE_LEFS) \
  : [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]}]
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Read the changed nets
set changed [dict create]
set channel [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

# Route the changed nets globally, where routed nets are obstructions
set bottom [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "M2"}]
set top [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "M7"}]
set_routing_layers -signal $bottom-$top
global_route -allow_congestion -verbose

# Hold every other net as a special net, with its shapes as special wires.
# The detailed router keeps special wires and routes around them. Guides
# are removed, because the router rejects a guide on a special net.
set held 0
set supplies [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    dict set supplies [$net getName] 1
  }
}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  $net setSpecial
  $net clearGuides
  set wire [$net getWire]
  if {$wire == "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }

  # Add the patches, which the path iterator skips
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_RECT} continue
    set id [$decoder getJunctionId]
    lassign [$decoder getPoint] x y
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] x1 y1 x2 y2
    odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "eco_route: holding the wires of $held nets"

# Route the changed nets in detail
set options [list -output_drc $::env(ECO_ROUTE_DRC) -verbose 1]
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  lappend options -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
detailed_route {*}$options
write_db $::env(ECO_ROUTE_SCRATCH)

# Count the violations left, and name the held nets in them. Such a net
# can be rerouted by adding it to the changed nets. Name too the nets kept
# from their own wires, which the router could not repair from there and
# which the next round routes from scratch.
set kept [dict create]
if {[info exists ::env(ECO_ROUTE_KEEP)] && [file exists $::env(ECO_ROUTE_KEEP)]} {
  set channel [open $::env(ECO_ROUTE_KEEP)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set kept $name 1
  }
  close $channel
}
set channel [open $::env(ECO_ROUTE_DRC)]
set report [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $report]
puts "eco_route: $violations violations after detailed routing"
if {$violations > 0} {
  set blocking [dict create]
  set stuck [dict create]
  # Leave out the supplies, which stay where they are. Names are written
  # one by one, because a list would brace the escaped bus names.
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    if {![dict exists $changed $name] && ![dict exists $supplies $name]} {
      dict set blocking $name 1
    } elseif {[dict exists $kept $name]} {
      dict set stuck $name 1
    }
  }
  puts "eco_route: held nets in the violations: [join [dict keys $blocking] { }]"
  puts "eco_route: kept nets in the violations: [join [dict keys $stuck] { }]"
  puts "eco_route: see $::env(ECO_ROUTE_DRC)"
  exit 1
}
