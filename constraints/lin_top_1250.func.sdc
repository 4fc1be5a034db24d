# lin_top functional mode, 1.25 GHz grade

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en low in this mode. The flow leaves it free, because a
  # scan flop checks SI only while SE may be high, and the shift paths need hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Samples in
set sample_inputs [get_ports {sample_in[*] sample_in_valid}]
set_input_delay {*}$core_outside -max 356 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

# Tuning word
set_input_delay {*}$core_outside -max 489 [get_ports {tune_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tune_in[*]}]

# Samples out
set sample_outputs [get_ports {sample_out[*] sample_out_valid}]
set_output_delay {*}$core_outside -max 444 $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# Register ring
set ring_inputs [get_ports {ring_req ring_write ring_addr[*] ring_wdata[*]}]
set ring_outputs [get_ports {ring_ack ring_err ring_rdata[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
  # scan_en is static around every capture edge, so the flow repairs only its hold.
  set_false_path -setup -from [get_ports scan_en]
}

# Chains 0 to 15 shift on clk and chain 16 on ring_clk. The core chains' ports
# take the sample ports' budgets.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set ring_scan_inputs [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]
set_input_delay {*}$core_outside -max 356 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 444 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Resets
# Each reset counts from its own clock like any input. The exceptions below
# cover only the paths from a reset port to the two flops of its
# synchronizer, so that any other path from rst_n or ring_rst_n is timed as
# an input of its clock.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set core_reset_sync [get_cells -filter {ref_name =~ DFF*} {u_core_reset_sync/*}]
set ring_reset_sync [get_cells -filter {ref_name =~ DFF*} {u_ring_reset_sync/*}]
if {[llength $core_reset_sync] != 2 || [llength $ring_reset_sync] != 2} {
  error "lin_top: expected the two flops of each reset synchronizer, found [llength $core_reset_sync] and [llength $ring_reset_sync]"
}
# rst_n asserts asynchronously at its synchronizer. Bound it to one core cycle,
# so that assertion reaches both stages together.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync 800
# Release is timed inside the synchronizer, so these two paths need no hold check.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
# ring_rst_n likewise, bounded to one ring cycle.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync 10000
# Release is timed inside the ring's synchronizer, so these two paths need no hold check.
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# Crossings
# Every bit from ring_clk into clk enters a two-stage synchronizer or is held
# stable under the synchronized table request. Bound it to one core cycle, well
# inside the synchronizer's latency, instead of timing it against an unrelated edge.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 800
# Hold between unrelated edges means nothing for a synchronized or held bit.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Every bit from clk into ring_clk enters a two-stage synchronizer or is read
# data held under the synchronized acknowledge. Same bound for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 800
# Hold between unrelated edges means nothing for a synchronized or held bit.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
