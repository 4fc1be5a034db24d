# Endpoint slacks of one level at another period

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc say {text} {
  puts "retime_table: $text"
  flush stdout
}

set level [setting RETIME_LEVEL]
set table_file [setting RETIME_TABLE]
sta::set_thread_count [setting RETIME_THREADS]

# Read the cells and the netlists
# The ASAP7 libraries repeat a note on output timing groups, and clk and
# ring_clk share no period because their crossings carry set_max_delay bounds.
suppress_msg 1212 1010
foreach library [setting RETIME_LIBS] {
  read_liberty $library
}
foreach netlist [setting RETIME_NETLISTS] {
  read_verilog $netlist
}
link_design [setting RETIME_TOP]
say "$level: [llength [sta::network_leaf_instances]] cells linked"

# Read the parasitics, the top's first
# A tile's SPEF joins its port nets to the top's nets, which a later read of
# the top would clear.
foreach {path spef} [setting RETIME_SPEFS] {
  if {$path eq "-"} {
    set read [read_spef $spef]
  } else {
    set read [read_spef -path $path $spef]
  }
  if {!$read} {
    error "parasitics $spef not read"
  }
}

# Read the constraints as sign-off does in the functional mode
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [setting RETIME_SDC]
set_propagated_clock [all_clocks]
say "$level: clk period [get_property [get_clocks clk] period] ps"

# Check the annotation
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "cannot read report_parasitic_annotation"
}
say "$level: $unannotated unannotated drivers"

# Write every endpoint's worst slack with its startpoint
set ends [find_timing_paths -path_delay [setting RETIME_DELAY] -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e6 -sort_by_slack]
set table [open $table_file w]
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  puts $table [join [list $slack [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]] \t]
}
puts $table "end\t[llength $ends]\t$unannotated"
close $table
say "$level: [llength $ends] endpoints written to $table_file"
