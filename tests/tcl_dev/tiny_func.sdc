# Functional mode of the development design

create_clock -name clk_a -period 400 [get_ports clk_a]
create_clock -name clk_b -period 600 [get_ports clk_b]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
