# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops. The reset synchronizers keep their flops with an
# asynchronous reset, which have no scan twin, and stay out of the chains.
set flops {}
set synchronizers {}
set strays {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} $master]} {
    lappend flops $inst
  } elseif {[regexp {^DFFASRHQN} $master] && [regexp {^u_(core|ring)_reset_sync/} $name]} {
    lappend synchronizers $name
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master]} {
    lappend strays "$name ($master)"
  }
}
if {[llength $strays]} {
  utl::error FLW 960 "Flops without a scan twin: [join [lrange $strays 0 9] {, }]"
}
if {[llength $synchronizers] != 4} {
  utl::error FLW 961 "Expected the 4 reset synchronizer flops, found: [join $synchronizers {, }]"
}

# Swap each flop in place and keep its name
foreach flop $flops {
  set name [$flop getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> strength flavour
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 962 "No SDFHx${strength}_ASAP7_75t_$flavour for $name"
  }

  set nets {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# SI stays open until the chains are stitched after global placement
utl::info FLW 963 "Swapped [llength $flops] flops to SDFH scan flops, left out [join $synchronizers {, }]"
