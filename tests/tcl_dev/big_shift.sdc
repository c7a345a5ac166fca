# Shift mode of the large development design

create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_tx -period 10000 -waveform {0 5000} [get_ports clk_tx]
create_clock -name clk_rx -period 10000 -waveform {0 5000} [get_ports clk_rx]
set_input_delay 0 -clock clk_core [get_ports {scan_in* scan_en test_mode}]
set_output_delay 0 -clock clk_core [get_ports scan_out*]
