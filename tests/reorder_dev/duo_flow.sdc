# Development design flow constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_a -period 1700 [get_ports clk_a]
create_clock -name clk_b -period 2700 [get_ports clk_b]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan ports
set outside [at_mean_arrival clk_a]
set_input_delay {*}$outside 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside 0 [get_ports scan_out*]

# Clock domain crossings
# The two clocks are asynchronous in the functional mode.
set_clock_groups -asynchronous -group clk_a -group clk_b
