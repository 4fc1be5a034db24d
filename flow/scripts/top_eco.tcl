# Top timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Note every cell's master. The extraction below drops the router's patches
# from the database, so this session only chooses the swaps, and
# top_eco_apply.tcl makes them on the routed database as it was written.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Time the routes from their extraction, as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_start.spef
}

proc top_eco_summary {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  utl::info FLW 972 [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew violations" $label $setup $hold $slews]
  return [list $setup $hold $slews]
}
top_eco_summary start

# The repair only swaps cells between RVT and LVT, which share footprint and
# pins, so that every wire is kept. A detailed route on this database starts
# again from the guides of every net, even with nothing changed, which costs
# as much as the first route.
proc top_eco_variant {inst to} {
  set name [[$inst getMaster] getName]
  set from [dict get {L R R L} $to]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_$to" variant]} {
    return ""
  }
  set master [[ord::get_db] findMaster $variant]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]
      || [$master getHeight] != [[$inst getMaster] getHeight]} {
    return ""
  }
  return $master
}

# Collect the cells on the data part of the worst paths, clock network
# excluded, with the output pin that each drives on the path
proc top_eco_path_cells {paths to} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      # An output port ends such a path and has no instance: its name, unlike
      # an instance pin's, holds no '/'
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[top_eco_variant $inst $to] ne ""} {
        dict set cells [$inst getName] [list $inst $pin]
      }
    }
  }
  return [dict values $cells]
}

# Speed up the setup paths, in rounds, since each round moves the worst path.
# Sign-off read the output port path of sample_out[164] 6.8 ps worse than
# this session (-0.6 against +6.2 ps), so the rounds take every path under
# 10 ps.
set setup_target 10.0
set swapped_up 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 4 -slack_max $setup_target]
  if {[llength $paths] == 0} {
    break
  }
  set cells [top_eco_path_cells $paths L]
  if {[llength $cells] == 0} {
    break
  }
  foreach cell $cells {
    set inst [lindex $cell 0]
    $inst swapMaster [top_eco_variant $inst L]
  }
  incr swapped_up [llength $cells]
  utl::info FLW 975 [format "ECO setup round %d: %d cells to LVT, setup %.1f ps" $round [llength $cells] [sta::worst_slack -max]]
}

# Give the output ports a margin for the hand-off. Its check times each
# output's clock-to-output arc in the slow Liberty view from the mean clock
# arrival at the registers, and read sample_out[162] at -0.1 ps where
# sign-off read +9.2 ps, so the output paths get 20 ps here.
set output_margin 20.0
set swapped_output 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 400 -endpoint_path_count 4 \
    -slack_max $output_margin]
  if {[llength $paths] == 0} {
    break
  }
  set cells [top_eco_path_cells $paths L]
  if {[llength $cells] == 0} {
    break
  }
  foreach cell $cells {
    set inst [lindex $cell 0]
    $inst swapMaster [top_eco_variant $inst L]
  }
  incr swapped_output [llength $cells]
  set worst [get_property [lindex [find_timing_paths -path_delay max -to [all_outputs]] 0] slack]
  utl::info FLW 1026 [format "ECO output round %d: %d cells to LVT, worst output setup %.1f ps" \
    $round [llength $cells] $worst]
}

# Give the paths into the tiles a margin. The tile's views leave out the
# derate and the real input edge inside the tile, so flat timing read tile
# 13's coef[94] 37.6 ps worse than these views did (+14.1 against -23.5 ps).
set tile_input_margin 45.0
set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == lin_tile"] -filter "direction == input"]
set swapped_tile 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -to $tile_inputs -group_path_count 2000 -endpoint_path_count 4 \
    -slack_max $tile_input_margin]
  if {[llength $paths] == 0} {
    break
  }
  set cells [top_eco_path_cells $paths L]
  if {[llength $cells] == 0} {
    break
  }
  foreach cell $cells {
    set inst [lindex $cell 0]
    $inst swapMaster [top_eco_variant $inst L]
  }
  incr swapped_tile [llength $cells]
  set worst [get_property [lindex [find_timing_paths -path_delay max -to $tile_inputs] 0] slack]
  utl::info FLW 979 [format "ECO tile input round %d: %d cells to LVT, worst tile input setup %.1f ps" \
    $round [llength $cells] $worst]
}

# Slow down the hold paths where setup keeps a margin, and undo a swap that
# takes setup below it
set setup_margin 15.0
set swapped_down 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 4 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach cell [top_eco_path_cells $paths R] {
    lassign $cell inst pin
    if {[get_property $pin slack_max] < $setup_margin} {
      continue
    }
    set before [$inst getMaster]
    $inst swapMaster [top_eco_variant $inst R]
    if {[get_property $pin slack_max] < $setup_margin} {
      $inst swapMaster $before
      continue
    }
    incr count
  }
  incr swapped_down $count
  utl::info FLW 976 [format "ECO hold round %d: %d cells to RVT, hold %.1f ps" $round $count [sta::worst_slack -min]]
  if {$count == 0} {
    break
  }
}

# Speed up the drivers of slew violations, as the slew report names them
set swapped_slew 0
if {[sta::max_slew_violation_count] > 0} {
  set file $::env(REPORTS_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [top_eco_variant $inst L]
    if {$master ne ""} {
      $inst swapMaster $master
      incr swapped_slew
    }
  }
}

utl::info FLW 977 "ECO: $swapped_up cells to LVT for setup, $swapped_output for the outputs, $swapped_tile for the tile inputs, $swapped_down to RVT for hold, $swapped_slew to LVT for slew"
top_eco_summary end
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Write the swaps for top_eco_apply.tcl
# Each line is a Tcl list, because some flop names hold escaped brackets,
# which the apply session's lassign would otherwise unescape.
set file [open $::env(RESULTS_DIR)/5_3_eco_swaps.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $file [list [$inst getName] $master]
    incr count
  }
}
close $file
utl::info FLW 978 "ECO: wrote $count swaps"
