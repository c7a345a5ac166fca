# AES-GCM engine functional mode

source /opt/signoff/sdc.tcl

# Clocks
# The key-load clock runs at exactly twice the core period. The hand-over
# below has its own bounds, and a scan hop between the domains, whose SI check
# stays on with the scan enable at 0, then gets a whole core period.
set core_period 1460
set key_period [expr { 2 * $core_period }]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name key_clk -period $key_period [get_ports key_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Message port and scan ports
set message_inputs [get_ports {in_valid in_data* out_ready scan_in*}]
set message_outputs [get_ports {in_ready out_valid out_data* out_tag keyed scan_out*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr { 0.3 * $core_period }] $message_inputs
set_input_delay {*}$outside -min 0 $message_inputs
set_output_delay {*}$outside -max [expr { 0.3 * $core_period }] $message_outputs
set_output_delay {*}$outside -min 0 $message_outputs

# Key port
set key_inputs [get_ports {key_valid key_index* key_data* key_last}]
set outside [at_mean_arrival key_clk]
set_input_delay {*}$outside -max [expr { 0.3 * $key_period }] $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max [expr { 0.3 * $key_period }] [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# Resets
foreach {port clock} {rst_n clk key_rst_n key_clk} {
  set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
}
# Each reset is asynchronous, so its paths have a bound only.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n key_rst_n}] $core_period
# The synchronizers take the release on their own clocks, so a reset has no
# hold check.
set_false_path -hold -from [get_ports {rst_n key_rst_n}]

# Key hand-over
set request_first [get_pins -of_objects [get_cells u_request_sync.stage_q_reg*0*] -filter "lib_pin_name == D"]
set acknowledge_first [get_pins -of_objects [get_cells u_key_port.u_acknowledge_sync.stage_q_reg*0*] \
  -filter "lib_pin_name == D"]
set window [get_pins -of_objects [get_cells u_schedule.window_q_reg*] -filter "lib_pin_name == D"]
# The request toggle is asynchronous to clk, so it has a bound only.
set_max_delay -ignore_clock_latency -from [get_cells u_key_port.request_q_reg] -to $request_first $core_period
# The request toggle is asynchronous to clk, so it has no hold check.
set_false_path -hold -from [get_cells u_key_port.request_q_reg] -to $request_first
# The acknowledge toggle is asynchronous to key_clk, so it has a bound only.
set_max_delay -ignore_clock_latency -from [get_cells acknowledge_q_reg] -to $acknowledge_first $key_period
# The acknowledge toggle is asynchronous to key_clk, so it has no hold check.
set_false_path -hold -from [get_cells acknowledge_q_reg] -to $acknowledge_first
# The key register is held from before the request toggles until the
# acknowledgement returns, and the core copies it two or more clk cycles after
# the toggle, so one clk period bounds the copy.
set_max_delay -ignore_clock_latency -from [get_cells u_key_port.key_q_reg*] -to $window $core_period
# The key register is held while the core copies it, so the copy has no hold
# check.
set_false_path -hold -from [get_cells u_key_port.key_q_reg*] -to $window

# Hand-over reset
set reset_request_first [get_pins -of_objects [get_cells u_link_reset.u_request_sync.stage_q_reg*0*] \
  -filter "lib_pin_name == D"]
set reset_acknowledge_first [get_pins -of_objects [get_cells u_link_reset.u_acknowledge_sync.stage_q_reg*0*] \
  -filter "lib_pin_name == D"]
# The reset request is a level asynchronous to key_clk, held until it is
# acknowledged, so it has a bound and no hold check.
set_max_delay -ignore_clock_latency -from [get_cells u_link_reset.request_q_reg] -to $reset_request_first $key_period
set_false_path -hold -from [get_cells u_link_reset.request_q_reg] -to $reset_request_first
# The reset acknowledge is a level asynchronous to clk, held until the request
# changes, so it has a bound and no hold check.
set_max_delay -ignore_clock_latency -from [get_cells u_link_reset.acknowledge_q_reg] -to $reset_acknowledge_first $core_period
set_false_path -hold -from [get_cells u_link_reset.acknowledge_q_reg] -to $reset_acknowledge_first
