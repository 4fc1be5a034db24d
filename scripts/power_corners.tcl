# Power of one level at one corner

proc fail {message} {
  puts "Error: power: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set level [setting POWER_LEVEL]
set corner [setting POWER_CORNER]
set run [setting POWER_RUN]
set libraries [setting POWER_LIBS]
set label "$level $corner"
set start [clock seconds]

# Check the sign-off run's files and the libraries
set odb $run/layout/final.odb
set spef $run/parasitics/$corner.spef
set ports $run/power/ports.sdc
set activity $run/activity/activity.tcl
foreach file [list $odb $spef $ports $activity {*}$libraries] {
  if {![file isfile $file]} {
    fail "$label: missing $file"
  }
}

# Read the corner's libraries and the routed database
puts "power: $label: reading [llength $libraries] libraries and $odb"
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb

# Read the parasitics
# The extracted SPEF divides its hierarchy with '|', so the network takes the
# SPEF's divider while it is read, and '/' again afterwards.
puts "power: $label: reading $spef"
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Apply port loads and drivers as sign-off's power check did
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# Set the workload's activity
# The file sets every pin, clock pins included, in transitions a second, so no
# clock needs to be defined. It fills an array in the namespace ::so.
puts "power: $label: setting activity from $activity"
namespace eval ::so {}
source $activity

# Sum the power of every instance and count its annotated pins
puts "power: $label: summing instance power"
set internal 0.0
set switching 0.0
set leakage 0.0
set tiles 0
set srams 0
set pins 0
set unannotated 0
foreach instance [sta::network_leaf_instances] {
  lassign [sta::instance_power $instance [sta::cmd_scene]] instance_internal instance_switching instance_leakage
  set internal [expr {$internal + $instance_internal}]
  set switching [expr {$switching + $instance_switching}]
  set leakage [expr {$leakage + $instance_leakage}]
  switch -- [get_property $instance ref_name] {
    lin_tile { incr tiles }
    fakeram_256x128 { incr srams }
  }
  set physical [expr {[$instance liberty_cell] eq "NULL"}]
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {$physical} {
      if {[get_property $pin direction] eq "output"} {
        fail "$label: no Liberty cell for [get_full_name $instance], which drives a net"
      }
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}

# Refuse a figure with much vectorless activity
# Pins that the activity file misses get the default activity, which gives a
# plausible figure that is not the workload's. The bar is the 95% of sign-off's
# power check.
puts "power: $label: activity set on [expr {$pins - $unannotated}] of $pins pins"
if {$pins == 0 || $unannotated > 0.05 * $pins} {
  fail "$label: $unannotated of $pins pins have no activity from $activity"
}

# Count each tile with its own run's figure at this corner
set tile_mw 0.0
if {$tiles > 0} {
  set tile_mw [setting POWER_TILE_MW]
  if {![string is double -strict $tile_mw] || $tile_mw <= 0} {
    fail "$label: tile power '$tile_mw' is not a figure"
  }
}

# Add the specification's allowance to each SRAM
# fakeram_256x128 has a typical model only, which every corner reads, so its
# Liberty power does not follow the corner.
set sram_mw 0.0
if {$srams > 0} {
  set sram_mw [setting POWER_SRAM_MW]
  if {![string is double -strict $sram_mw]} {
    fail "$label: SRAM allowance '$sram_mw' is not a figure"
  }
}

# Report in mW
set internal [expr {$internal * 1e3}]
set switching [expr {$switching * 1e3}]
set leakage [expr {$leakage * 1e3}]
set macros [expr {$tiles * $tile_mw + $srams * $sram_mw}]
set total [expr {$internal + $switching + $leakage + $macros}]
puts [format "power: %s: internal %.3f, switching %.3f, leakage %.3f mW" $label $internal $switching $leakage]
if {$tiles > 0 || $srams > 0} {
  puts [format "power: %s: %d lin_tile at %.3f mW and %d fakeram_256x128 at %.1f mW add %.3f mW" \
    $label $tiles $tile_mw $srams $sram_mw $macros]
}
puts [format "power: %s: total %.3f mW in %d s" $label $total [expr {[clock seconds] - $start}]]
puts [format "RESULT %s %s %.4f %.4f %.4f %.4f %.4f %d %.4f %d %.4f" \
  $level $corner $total $internal $switching $leakage $macros $tiles $tile_mw $srams $sram_mw]
