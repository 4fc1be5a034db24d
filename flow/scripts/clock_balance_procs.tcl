# Clock balancing procs

# Root pin of a sink's branch: the first clock gate above it, else the leaf
# buffer that drives it
proc branch_root {iterm} {
  set leaf_driver ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {$leaf_driver eq ""} {
      set leaf_driver [$inst findITerm A]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $leaf_driver
}

proc insert_delay {root cell name x y} {
  set inst [$root getInst]
  set pin [sta::find_pin "[$inst getName]/[[$root getMTerm] getName]"]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name $name -net_name $name
}

proc pin_place {iterm} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
