# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops
set flops {}
set strays {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend strays "[$inst getName] ($master)"
  }
}

# Every register must come out of synthesis as DFFHQN, since only that flop has an SDFH twin here.
if {[llength $strays]} {
  utl::error FLW 901 "Flops without a scan twin: [join [lrange $strays 0 9] {, }]"
}

# Swap each flop in place and keep its name
foreach flop $flops {
  set name [$flop getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> strength flavour
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "No SDFHx${strength}_ASAP7_75t_$flavour for $name"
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

# SI stays open until the chains are stitched after the first placement
utl::info FLW 903 "Swapped [llength $flops] flops to SDFH scan flops"
