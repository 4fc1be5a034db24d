# ECO Vt swaps on the routed database of release 1.1
#
# As top_eco_apply.tcl, which the release keeps, but each line of the swap
# list is split on white space instead of being read as a Tcl list, which
# would drop the escapes of bus names such as held_address\[0\] and then find
# no such cell. The release's own swap list named no such cell.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Swap the masters that top_eco.tcl chose. Both Vts share footprint and pins,
# so every wire and patch stays as routed.
set file [open $::env(RESULTS_DIR)/5_3_eco_swaps.txt]
set count 0
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name master_name]} {
    utl::error FLW 981 "ECO swap '$line' is not a cell and a master"
  }
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 979 "ECO swap '$line' names no cell or master"
  }
  $inst swapMaster $master
  incr count
}
close $file
utl::info FLW 980 "ECO: made $count swaps"
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
