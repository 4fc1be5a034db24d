# Scopes for the ECO's report sessions

source [file join [file dirname [info script]] eco_scopes.tcl]

# Empty module instances for the scopes that the ECO's net names imply and
# the release's hierarchy lacks. The netlist copy prefixed eco_ to new nets
# whose names were taken, which puts 94 of the ring's new nets under a scope
# eco_u_ring that read_spef can't find (STA-1650).
proc eco_add_net_scopes {} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    set parent [$block getTopModule]
    foreach scope [lrange [eco_name_path [$net getName]] 0 end-1] {
      set child [$parent findModInst $scope]
      if {$child eq "NULL"} {
        set module [odb::dbModule_create $block "eco_net_scope_$added"]
        set child [odb::dbModInst_create $parent $module $scope]
        incr added
      }
      set parent [$child getMaster]
    }
  }
  return $added
}

# Add the scopes at the session's first read_spef and then restore the stock
# command. The flow's final report writes 6_final.odb, .def, .v and .spef
# before it reads the SPEF, so no written view holds the scopes.
rename ::read_spef ::eco_stock_read_spef
proc ::read_spef {args} {
  set cells [eco_add_scopes]
  set nets [eco_add_net_scopes]
  utl::info FLW 1014 "ECO: $cells scopes added for the new cells' names and $nets for the new nets' names"
  rename ::read_spef {}
  rename ::eco_stock_read_spef ::read_spef
  ::read_spef {*}$args
}
