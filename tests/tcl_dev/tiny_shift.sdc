# Shift mode of the development design

create_clock -name clk_a -period 10000 -waveform {0 5000} [get_ports clk_a]
create_clock -name clk_b -period 10000 -waveform {0 5000} [get_ports clk_b]
set_input_delay 0 -clock clk_a [get_ports {scan_in* scan_en test_mode}]
set_output_delay 0 -clock clk_a [get_ports scan_out*]
