# Global placement check

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(CHECK_MODE)
set passed 0
set failed 0

proc verdict {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# Read the placed tile with the mode's own SDC, as sign-off reads it
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# Endpoints
# With SE held at 1 in shift mode, OpenSTA leaves most registers behind the
# clock gates untimed. Sign-off times them, so endpoints are judged in
# functional mode only.
if {$mode eq "func"} {
  set report $::env(REPORTS_DIR)/gpl_check_setup_$mode.rpt
  check_setup -verbose > $report
  set warnings [regexp -all -line {^Warning: .*} [exec cat $report]]
  verdict [expr {$warnings == 0}] constraints "$warnings check_setup warnings in $report"

  # check_setup counts an endpoint with only a hold check as constrained
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set endpoints [concat [all_registers -data_pins] [all_outputs] \
    [get_pins -of_objects $gates -filter "direction == input && name != CLK"]]
  set loose {}
  foreach endpoint $endpoints {
    foreach side {slack_max slack_min} {
      if {[get_property $endpoint $side] eq "INF"} {
        lappend loose "[get_full_name $endpoint] ($side)"
      }
    }
  }
  verdict [expr {![llength $loose]}] endpoints \
    "[llength $endpoints] endpoints, [llength $loose] without setup or hold [join [lrange $loose 0 4] {, }]"
}

# Supply pins
# Placement adds buffers without supply connections, and the flow connects them
# in its final stage. Apply the design's own rules here as that stage does, so
# that a pin that no rule reaches is what fails.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open_supplies]}] supply_pins \
  "[llength $open_supplies] unconnected [join [lrange $open_supplies 0 4] {, }]"

# Supply grid
foreach net {VDD VSS} {
  set error [catch {check_power_grid -net $net -floorplanning} message]
  verdict [expr {!$error}] grid_$net [expr {$error ? $message : "connected"}]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set bad_macros {}
foreach macro $macros {
  set box [$macro getBBox]
  set status [$macro getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {$status ni {FIRM LOCKED} || !$inside} {
    lappend bad_macros "[$macro getName] ($status)"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && \
      [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend bad_macros "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {![llength $bad_macros]}] macros "[llength $macros] macros, [llength $bad_macros] illegal [join $bad_macros {, }]"

puts "gpl check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
