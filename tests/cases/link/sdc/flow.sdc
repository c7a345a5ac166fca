# Link block flow constraints

source /opt/signoff/sdc.tcl

# Clocks
set core_period 1700
set tx_period 2800
set rx_period 2700
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period $tx_period [get_ports clk_tx]
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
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

# Core interface
set core_inputs [get_ports {tx_valid tx_data* tx_last tx_channel* rx_ready cfg_valid cfg_write
  cfg_address* cfg_wdata*}]
set core_outputs [get_ports {tx_ready rx_valid rx_data* rx_last rx_channel* cfg_ready cfg_rvalid
  cfg_rdata*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr { 0.3 * $core_period }] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr { 0.3 * $core_period }] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan ports
# A chain may start or end on any clock, so the scan ports are timed against
# every clock. Timed against one clock alone, the first hop of a chain on
# another clock was never repaired for hold, and failed in shift mode.
foreach {clock period} [list clk_core $core_period clk_tx $tx_period clk_rx $rx_period] {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr { 0.3 * $period }] -add_delay [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_in*]
  set_output_delay {*}$outside -max [expr { 0.3 * $period }] -add_delay [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]
}

# Test controls
# The test controls are left free, so that repair sees the shift paths too.
# They are static while the block runs, so they arrive with the clock.
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports {scan_en test_mode}]

# Transmit lanes
set outside [at_mean_arrival clk_tx]
set_output_delay {*}$outside -max [expr { 0.3 * $tx_period }] [get_ports tx_lane_*]
set_output_delay {*}$outside -min 0 [get_ports tx_lane_*]

# Receive lanes
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -max [expr { 0.3 * $rx_period }] [get_ports rx_lane_*]
set_input_delay {*}$outside -min 0 [get_ports rx_lane_*]

# Resets
# A reset port carries no budget. It enters through its own synchronizer, and
# its paths are bounded instead.
foreach {port clock} {rst_core_n clk_core rst_tx_n clk_tx rst_rx_n clk_rx} {
  set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
}
# Each reset is asynchronous, so its paths have a bound only.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n rst_rx_n}] $core_period
# The synchronizers take the release on their own clocks, so a reset has no
# hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_rx_n}]

# Clock domain crossings
# Every crossing goes through a synchronizer or is a held word that a
# synchronized signal qualifies. It is bounded by the shorter of the two periods.
foreach from {clk_core clk_tx clk_rx} {
  foreach to {clk_core clk_tx clk_rx} {
    if { $from eq $to } {
      continue
    }
    set bound [expr { min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period]) }]
    # The clocks are asynchronous, so a crossing has a bound only.
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
    # The clocks are asynchronous, so a crossing has no hold check.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
