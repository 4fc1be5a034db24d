# Top pin placement

source $::env(TOP_SCRIPTS)/top_geometry.tcl
set block [ord::get_db_block]

# Ports of a bus in bit order, lowest first
proc bus_ports {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 940 "No port of bus $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread ports evenly along an edge, between two offsets in nanometres from the
# die's west or south side. place_pin snaps each one onto a track of its layer.
proc spread {ports edge edge_offset from to} {
  set count [llength $ports]
  set step [expr {double($to - $from) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {($from + ($index + 0.5) * $step) / 1000.0}]
    set fixed [expr {$edge_offset / 1000.0}]
    if {$edge in {west east}} {
      place_pin -pin_name [lindex $ports $index] -layer M4 -pin_size {0.192 0.024} \
        -location [list $fixed $offset] -force_to_die_boundary
    } else {
      place_pin -pin_name [lindex $ports $index] -layer M5 -pin_size {0.024 0.192} \
        -location [list $offset $fixed] -force_to_die_boundary
    }
  }
}

set middle_x [expr {$die_width / 2}]
set end_clearance 20000

# Samples in on the west edge, valid between phases 7 and 8
set samples [bus_ports $block sample_in]
set west [concat [lrange $samples 0 95] sample_in_valid [lrange $samples 96 end]]
spread $west west 0 $end_clearance [expr {$die_height - $end_clearance}]

# Corrected samples out on the east edge below the notch, valid between phases 7 and 8
set results [bus_ports $block sample_out]
set east [concat [lrange $results 0 111] sample_out_valid [lrange $results 112 end]]
spread $east east $die_width $end_clearance [expr {$notch_y - $end_clearance}]

# Register ring on the north edge above the centre region, clock and reset in the middle
set north [concat [bus_ports $block ring_rdata] ring_ack ring_err ring_rst_n ring_clk \
  ring_req ring_write [bus_ports $block ring_addr] [bus_ports $block ring_wdata]]
spread $north north $die_height $centre_x0 $centre_x1

# Core clock and reset centred on the south edge, the tuning word west of them
# under the centre region, and scan_en east of them
spread {clk rst_n} south 0 [expr {$middle_x - 2000}] [expr {$middle_x + 2000}]
spread [bus_ports $block tune_in] south 0 [expr {$centre_x0 + 10000}] [expr {$middle_x - 8000}]
spread scan_en south 0 [expr {$middle_x + 6000}] [expr {$middle_x + 10000}]

# Scan ports in pairs, each chain's input beside its output, over the rest of
# the south edge on both sides of the centre group. Every chain climbs from its
# pair and comes back to it.
set scan_pairs [concat {*}[lmap input [bus_ports $block scan_in] output [bus_ports $block scan_out] {list $input $output}]]
set west_end [expr {$centre_x0 + 5000}]
set east_start [expr {$middle_x + 14000}]
set west_share [expr {double($west_end - $end_clearance) / ($west_end - $end_clearance + $die_width - $end_clearance - $east_start)}]
set west_pairs [expr {round($west_share * [llength $scan_pairs] / 2)}]
spread [lrange $scan_pairs 0 [expr {2 * $west_pairs - 1}]] south 0 $end_clearance $west_end
spread [lrange $scan_pairs [expr {2 * $west_pairs}] end] south 0 $east_start [expr {$die_width - $end_clearance}]

# Every signal port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 941 "Ports without a place: [join $unplaced]"
}

utl::info FLW 942 "Placed [llength [$block getBTerms]] pins"
