# lin_tile functional mode, 1.25 GHz grade

# Clock
set clock_period 800
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set input_driver BUFx4_ASAP7_75t_R
set output_load 5
set_driving_cell -lib_cell $input_driver -pin Y [all_inputs -no_clocks]
set_load $output_load [all_outputs]

# Timing views are written with clock_port_driver set to "" beforehand,
# because write_timing_model counts the clock port's driver into every arc.
if {[info exists ::clock_port_driver]} {
  set clock_port_driver $::clock_port_driver
} else {
  set clock_port_driver $input_driver
}
if {$clock_port_driver ne ""} {
  set_driving_cell -lib_cell $clock_port_driver -pin Y [get_ports clk]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Coefficients and tags
# The top's broadcast takes up to 600 ps from the mean clock arrival, which
# leaves the tile about 150 ps from its pins to the registers.
set broadcast_input_max 600
# Every tile but the nearest sees the broadcast arrive at least 30 ps after the
# mean clock arrival at FF, so the tile needs no hold delay for that part. The
# top delays the branches to the nearer tiles.
set broadcast_input_min 30
set broadcast_inputs [get_ports {coef[*] tag_bypass tag_sign[*]}]
set_input_delay {*}$outside -max $broadcast_input_max $broadcast_inputs
set_input_delay {*}$outside -min $broadcast_input_min $broadcast_inputs

# Window
set window_input_max 600
# Same reasoning as the broadcast, with the window's own earliest arrival
set window_input_min 60
set window_inputs [get_ports {window[*]}]
set_input_delay {*}$outside -max $window_input_max $window_inputs
set_input_delay {*}$outside -min $window_input_min $window_inputs

# Advance
# Ends at the clock gates' enables, whose clock arrives ahead of the registers' clock
set advance_input_max 400
# No hold credit is taken from the top's wiring
set advance_input_min 0
set_input_delay {*}$outside -max $advance_input_max [get_ports advance]
set_input_delay {*}$outside -min $advance_input_min [get_ports advance]

# Result
# Leaves half the cycle for the route to lin_output at the top's east edge
set result_output_max 450
# The top's capture register gives no hold margin
set result_output_min 0
set_output_delay {*}$outside -max $result_output_max [get_ports {result[*]}]
set_output_delay {*}$outside -min $result_output_min [get_ports {result[*]}]

# Scan
# Leaves the enable's tree to every scan flop about 370 ps, so that a capture
# cycle can follow the last shift at speed
set scan_enable_max 400
# No hold credit is taken from the top's wiring
set scan_enable_min 0
set_input_delay {*}$outside -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$outside -min $scan_enable_min [get_ports scan_en]

# SI is checked whatever scan_en holds, so the chain links between tiles are
# timed at the functional clock too.
set scan_input_max 500
# The earliest chain link between tiles arrives about 50 ps after the mean
# clock arrival at FF
set scan_input_min 5
# Same first figure as the result
set scan_output_max 450
# The next tile's first scan flop gives no hold margin
set scan_output_min 0
set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $scan_input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $scan_output_min [get_ports {scan_out[*]}]
