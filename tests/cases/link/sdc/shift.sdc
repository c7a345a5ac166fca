# Link block shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester pulses every clock port at the shift period with one waveform, so
# all three clocks are related while shifting.
set shift_period 10000
foreach clock {clk_core clk_tx clk_rx} {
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
  # period, which keeps every crossing into D bounded.
  set_max_delay -ignore_clock_latency -to $scan_data $shift_period
  # The hold check at D goes. With SE at 1 the cell's output is a function of
  # SI alone, which the scan library's Liberty test shows for every scan cell.
  set_false_path -hold -to $scan_data
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so they get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core interface, scan ports and scan enable
set core_inputs [get_ports {tx_valid tx_data* tx_last tx_channel* rx_ready cfg_valid cfg_write
  cfg_address* cfg_wdata* scan_en}]
set core_outputs [get_ports {tx_ready rx_valid rx_data* rx_last rx_channel* cfg_ready cfg_rvalid
  cfg_rdata*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr { 0.3 * $shift_period }] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr { 0.3 * $shift_period }] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan ports
# A chain may start or end on any clock, so the scan ports are timed against
# every clock.
foreach clock {clk_core clk_tx clk_rx} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr { 0.3 * $shift_period }] -add_delay [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_in*]
  set_output_delay {*}$outside -max [expr { 0.3 * $shift_period }] -add_delay [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]
}

# Transmit lanes
set outside [at_mean_arrival clk_tx]
set_output_delay {*}$outside -max [expr { 0.3 * $shift_period }] [get_ports tx_lane_*]
set_output_delay {*}$outside -min 0 [get_ports tx_lane_*]

# Receive lanes
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -max [expr { 0.3 * $shift_period }] [get_ports rx_lane_*]
set_input_delay {*}$outside -min 0 [get_ports rx_lane_*]

# Resets
# A reset port carries no budget. The tester holds every reset inactive while
# shifting: test mode routes each reset port around its synchronizer, so a
# reset would clear its registers mid-shift.
foreach {port clock} {rst_core_n clk_core rst_tx_n clk_tx rst_rx_n clk_rx} {
  set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
}
# The tester holds the resets inactive while shifting.
set_case_analysis 1 [get_ports {rst_core_n rst_tx_n rst_rx_n}]

# Transmit SRAM inputs from other domains
# While shifting the clocks are related, so the transmit FIFO's words that the
# replay buffer stores get a hold check from the core clock that the flow,
# timing the crossing as asynchronous, never repairs. The SRAMs hold no scan
# state, and what they store while shifting is not part of the test. These
# paths keep a bound of one shift period and lose the hold check, as in the
# functional SDC. No SI pin, lockup latch or scan port is among them. The
# SRAMs' inputs are the pins named *_in, and the receive SRAMs have no input
# from another domain.
set tx_srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram7_* && full_name =~ u_tx.*"]
set tx_sram_inputs [get_pins -of_objects $tx_srams -filter "lib_pin_name =~ *_in*"]
# One shift period bounds the crossings into the transmit SRAMs.
set_max_delay -ignore_clock_latency -from [get_clocks {clk_core clk_rx}] -to $tx_sram_inputs $shift_period
# The crossings into the transmit SRAMs have no hold check while shifting.
set_false_path -hold -from [get_clocks {clk_core clk_rx}] -to $tx_sram_inputs
