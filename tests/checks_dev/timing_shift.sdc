# Development design shift mode for the timing check

source /opt/signoff/sdc.tcl

# Clocks
# Every clock port is pulsed at the shift period with one waveform.
set shift_period 10000
foreach clock {clk_core clk_tx clk_rx} {
  create_clock -name $clock -period $shift_period \
    -waveform [list 0 [expr { $shift_period / 2 }]] [get_ports $clock]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
set_case_analysis 1 [get_ports test_mode]

# Scan registers
# The scan enable is held at the SE pins of the scan registers, never at the
# scan_en port, because an ICG whose test enable is held at 1 passes no clock
# edge in OpenSTA.
set scan_registers [get_cells -quiet -filter "ref_name =~ SDF*" *]
if { [llength $scan_registers] > 0 } {
  set_case_analysis 1 [get_pins -of_objects $scan_registers -filter "lib_pin_name == SE"]
  # Scan enable deselects D while shifting, and the scan cells keep D arcs
  # without a condition, so the checks at D are removed.
  set_false_path -to [get_pins -of_objects $scan_registers -filter "lib_pin_name == D"]
}

# Scan ports
# The ports get 50 ps of hold to spare, because this design has no hold repair
# that could pad the hops from and to them.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr { 0.3 * $shift_period }] [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 50 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max [expr { 0.3 * $shift_period }] [get_ports scan_out*]
set_output_delay {*}$outside -min 50 [get_ports scan_out*]
