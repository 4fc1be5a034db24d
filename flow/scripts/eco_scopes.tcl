# Scopes for the ECO cells' names in sessions that read parasitics
#
# The release database holds the synthesized hierarchy as module instances,
# and read_spef walks it to find an instance from its name. The ECO added its
# cells to the top module under names such as u_clip/eco__380_ and
# u_ring/u_clip_sync/first_stage$_DFF_P_, whose scopes u_clip and
# u_ring/u_clip_sync are not in that hierarchy, so read_spef left their
# nets without parasitics (STA-1648). Only sessions that write no database
# add the scopes.

# Names split at the hierarchy divider, where it is not escaped
proc eco_name_path {name} {
  set parts {}
  set part ""
  set escaped 0
  foreach char [split $name ""] {
    if {$escaped} {
      append part $char
      set escaped 0
    } elseif {$char eq "\\"} {
      append part $char
      set escaped 1
    } elseif {$char eq "/"} {
      lappend parts $part
      set part ""
    } else {
      append part $char
    }
  }
  lappend parts $part
  return $parts
}

# Empty module instances for the scopes that the ECO's cell names imply and
# the release's hierarchy lacks, such as u_clip, so that read_spef finds the
# new cells
proc eco_add_scopes {} {
  set block [ord::get_db_block]
  set top [$block getTopModule]
  set added 0
  foreach inst [$block getInsts] {
    set parent $top
    foreach scope [lrange [eco_name_path [$inst getName]] 0 end-1] {
      set child [$parent findModInst $scope]
      if {$child eq "NULL"} {
        set module [odb::dbModule_create $block "eco_scope_$added"]
        set child [odb::dbModInst_create $parent $module $scope]
        incr added
      }
      set parent [$child getMaster]
    }
  }
  return $added
}
