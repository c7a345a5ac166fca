# Reorder before timing repair

# Take the tool from the checkout unless the flow names another copy
set tool_root $::env(LINK_ROOT)
if { [info exists ::env(KUPANG_TOOL_ROOT)] && $::env(KUPANG_TOOL_ROOT) ne "" } {
  set tool_root $::env(KUPANG_TOOL_ROOT)
}
source $tool_root/kupang_scan/tcl/kupang.tcl

# Clear the results of an earlier run
file delete -force $::env(REORDER_OUT)

# Reorder the stitched chains in this session
# The pass runs in a second OpenROAD, which imports the tool from tool_root.
# The flow SDC leaves scan_en free, so the repair below times the scan hops
# within each clock, and the pass leaves those to it. The pass checks each of
# them in the constraints loaded here and repairs itself any that the flow
# would not see as the shift mode does.
if { [info exists ::env(PYTHONPATH)] && $::env(PYTHONPATH) ne "" } {
  set ::env(PYTHONPATH) $tool_root:$::env(PYTHONPATH)
} else {
  set ::env(PYTHONPATH) $tool_root
}

# Time the hops on the flow's own wire RC, and keep the chains of a previous
# SCANDEF, where the branch names them
set reorder_args {}
if { [info exists ::env(REORDER_WIRE_RC)] && $::env(REORDER_WIRE_RC) ne "" } {
  lappend reorder_args wire_rc $::env(REORDER_WIRE_RC)
}
if { [info exists ::env(REORDER_PREVIOUS)] && $::env(REORDER_PREVIOUS) ne "" } {
  lappend reorder_args previous $::env(REORDER_PREVIOUS)
}
set reorder_start [clock seconds]
ks::reorder_in_session [list {*}$reorder_args \
  out $::env(REORDER_OUT) \
  config $::env(LINK_SCAN_CONFIG) \
  sdc_shift $::env(REORDER_SHIFT_SDC) \
  chains $::env(REORDER_CHAINS) \
  flow_hold_repair 1 \
  lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
  lib_fast $::env(FAST_LIB_FILES) \
  lib_slow $::env(SLOW_LIB_FILES)]
puts "reorder: pass done in [expr { [clock seconds] - $reorder_start }] s"

# Print the pass's report
# One puts of the whole report came out garbled in the stage log, so it is
# printed a line at a time.
set report [open $::env(REORDER_OUT)/[[ord::get_db_block] getName].report.txt r]
while { [gets $report line] >= 0 } {
  puts $line
}
close $report

# Estimate the new and rewired nets for the repair
estimate_parasitics -placement
