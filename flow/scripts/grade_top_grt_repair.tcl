# Grade top repair on global routes: the release's, with a full global route
# where an incremental one ends with overflow

# The grade's repair inserts about 1,400 buffers on the global routes, and the
# incremental route that follows left one track of overflow in a few gcells
# at the mouths of the channels between tiles (GRT-0116), the same overflow
# that the first, full route removed in its extra iterations. Where an
# incremental route ends so, every net is routed again with the first route's
# congestion iterations. The release's repair is read unchanged, with
# global_route wrapped while it runs.
rename ::global_route ::grade_global_route_stock
proc ::global_route {args} {
  if {[lsearch -exact $args -end_incremental] < 0} {
    return [::grade_global_route_stock {*}$args]
  }
  if {![catch {::grade_global_route_stock {*}$args} message]} {
    return
  }
  if {![string match *GRT-0116* $message]} {
    error $message
  }
  utl::warn FLW 1025 "Incremental global route ended with overflow; every net is routed again"
  ::grade_global_route_stock -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grade_reroute.rpt
}

set status [catch {source $::env(TOP_SCRIPTS)/top_grt_repair.tcl} message options]
rename ::global_route {}
rename ::grade_global_route_stock ::global_route
if {$status} {
  return -options $options $message
}
