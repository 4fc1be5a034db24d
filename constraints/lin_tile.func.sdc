# lin_tile functional mode

# Clock
set clock_period 889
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

# Coefficients, window and tags
# First figure for the broadcast from the top, until flat timing gives the arrival
set data_input_max 500
# No hold credit is taken from the top's wiring
set data_input_min 0
set data_inputs [get_ports {coef[*] window[*] tag_bypass tag_sign[*]}]
set_input_delay {*}$outside -max $data_input_max $data_inputs
set_input_delay {*}$outside -min $data_input_min $data_inputs

# Advance
# Ends at the clock gates' enables, whose clock arrives ahead of the registers' clock
set advance_input_max 450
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
# Switches like the data ports, so that a capture cycle can follow the last shift at speed
set scan_enable_max 500
# No hold credit is taken from the top's wiring
set scan_enable_min 0
set_input_delay {*}$outside -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$outside -min $scan_enable_min [get_ports scan_en]

# SI is checked whatever scan_en holds, so the chain links between tiles are
# timed at the functional clock too.
# Same first figure as the broadcast inputs
set scan_input_max 500
# No hold credit is taken from the top's wiring
set scan_input_min 0
# Same first figure as the result
set scan_output_max 450
# The next tile's first scan flop gives no hold margin
set scan_output_min 0
set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $scan_input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $scan_output_min [get_ports {scan_out[*]}]
