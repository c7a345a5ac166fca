# Start database timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LINK_START_ODB)
read_sdc $::env(LINK_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "Timing of $::env(LINK_START_ODB) with $::env(LINK_TIMING_SDC)"

# Report setup at the slow corner and hold at the fast one, by clock
foreach clock {clk_core clk_tx clk_rx} {
  puts "== setup $clock (slow)"
  report_checks -path_group $clock -corner slow -path_delay max -format end
  puts "== hold $clock (fast)"
  report_checks -path_group $clock -corner fast -path_delay min -format end
}

# Report the totals and the worst paths
puts "== totals"
report_tns
report_wns
report_design_area
foreach clock {clk_core clk_tx clk_rx} {
  report_checks -path_group $clock -corner slow -path_delay max -fields {fanout cap slew} -digits 1
}
