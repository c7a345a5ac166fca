# AES-GCM engine shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester pulses both clock ports at the shift period with one waveform, so
# the two clocks are related while shifting.
set shift_period 10000
foreach clock {clk key_clk} {
  create_clock -name $clock -period $shift_period \
    -waveform [list 0 [expr { $shift_period / 2 }]] [get_ports $clock]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Test controls
# Test mode bypasses the reset synchronizers while shifting.
set_case_analysis 1 [get_ports test_mode]

# Scan registers
# The scan enable is applied at the SE pins of the scan registers and not at
# the scan_en port. An ICG whose enable is held at 1 passes no clock edge in
# OpenSTA, so the clock gates' test enables must stay free. Before stitching
# there are no scan registers, and the mode then times the plain registers'
# capture paths at the shift period.
set scan_registers [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if { [llength $scan_registers] > 0 } {
  # Scan enable is 1 at every scan register while shifting.
  set_case_analysis 1 [get_pins -of_objects $scan_registers -filter "lib_pin_name == SE"]
  set scan_data [get_pins -of_objects $scan_registers -filter "lib_pin_name == D"]
  # Scan enable deselects D while shifting, and the scan cells keep D arcs
  # without a condition. The setup check at D gives way to a bound of one shift
  # period, which keeps the key hand-over's crossings bounded too.
  set_max_delay -ignore_clock_latency -to $scan_data $shift_period
  # The hold check at D goes. With SE at 1 the cell's output is a function of
  # SI alone, which the scan library's Liberty test shows for every scan cell.
  set_false_path -hold -to $scan_data
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Message port and scan enable
set message_inputs [get_ports {in_valid in_data* out_ready scan_en}]
set message_outputs [get_ports {in_ready out_valid out_data* out_tag keyed}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr { 0.3 * $shift_period }] $message_inputs
set_input_delay {*}$outside -min 0 $message_inputs
set_output_delay {*}$outside -max [expr { 0.3 * $shift_period }] $message_outputs
set_output_delay {*}$outside -min 0 $message_outputs

# Key port
set key_inputs [get_ports {key_valid key_index* key_data* key_last}]
set outside [at_mean_arrival key_clk]
set_input_delay {*}$outside -max [expr { 0.3 * $shift_period }] $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max [expr { 0.3 * $shift_period }] [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# Scan ports
# A chain may start or end in either domain, so the scan ports are timed
# against both clocks.
foreach clock {clk key_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr { 0.3 * $shift_period }] -add_delay [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_in*]
  set_output_delay {*}$outside -max [expr { 0.3 * $shift_period }] -add_delay [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]
}

# Resets
# A reset port carries no budget. The tester holds both resets inactive while
# shifting, because test mode routes each reset port around its synchronizer
# and a reset would clear registers mid-shift.
foreach {port clock} {rst_n clk key_rst_n key_clk} {
  set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
}
# The tester holds the resets inactive while shifting.
set_case_analysis 1 [get_ports {rst_n key_rst_n}]
