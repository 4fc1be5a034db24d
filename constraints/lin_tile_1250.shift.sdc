# lin_tile scan shift mode, 1.25 GHz grade

# Clock
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold scan_en high, so that every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
# Shift runs at the ring's rate, and the test ports share the ring's budget
set test_input_max 4000
# The links between tiles arrive as in the functional mode, on the same clock
set scan_input_min 5
# Same budget as the inputs, at the shift rate
set test_output_max 4000
# The next tile's first scan flop gives no hold margin
set test_output_min 0
set_input_delay {*}$outside -max $test_input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $scan_input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $test_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $test_output_min [get_ports {scan_out[*]}]

# Functional ports
# The port registers shift like every other flop, so these ports get the test
# budget. The top drives them from the same registers as in the functional
# mode, so their earliest arrivals are the functional mode's.
set broadcast_input_min 30
set window_input_min 60
set advance_input_min 0
set broadcast_inputs [get_ports {coef[*] tag_bypass tag_sign[*]}]
set_input_delay {*}$outside -max $test_input_max $broadcast_inputs
set_input_delay {*}$outside -min $broadcast_input_min $broadcast_inputs
set_input_delay {*}$outside -max $test_input_max [get_ports {window[*]}]
set_input_delay {*}$outside -min $window_input_min [get_ports {window[*]}]
set_input_delay {*}$outside -max $test_input_max [get_ports advance]
set_input_delay {*}$outside -min $advance_input_min [get_ports advance]
set_output_delay {*}$outside -max $test_output_max [get_ports {result[*]}]
set_output_delay {*}$outside -min $test_output_min [get_ports {result[*]}]
