# Faults for the floorplan check's self-test

read_db $::env(TOP_CHECK_GOOD)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Pin sides: a sample input on the east edge
set pin [lindex [[$block findBTerm {sample_in[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set east [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$east - 192}] 20000 $east 20024

# Tile grid: phases 0 and 1 swapped
set first [$block findInst {gen_tile\[0\].u_tile}]
set second [$block findInst {gen_tile\[1\].u_tile}]
set place [$first getLocation]
foreach tile [list $first $second] {
  $tile setPlacementStatus PLACED
}
$first setLocation {*}[$second getLocation]
$second setLocation {*}$place
foreach tile [list $first $second] {
  $tile setPlacementStatus LOCKED
}

# Keep-outs: a cell against an SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [string match u_interp/* [$inst getName]]} {
    $inst setLocation [expr {[$sram xMin] - $micron}] [$sram yMin]
    break
  }
}

# Chains and scan flops: one scan flop cut out of its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_output/* [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(TOP_CHECK_BAD)
