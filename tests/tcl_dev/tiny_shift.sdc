# Shift mode of the development design

source /opt/signoff/sdc.tcl

create_clock -name clk_a -period 10000 -waveform {0 5000} [get_ports clk_a]
create_clock -name clk_b -period 10000 -waveform {0 5000} [get_ports clk_b]

# Scan ports
# The ports count from the mean register arrival of clk_a, as a block's own
# shift constraints do once the tree is built.
set outside [at_mean_arrival clk_a]
set_input_delay {*}$outside 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside 0 [get_ports scan_out*]
