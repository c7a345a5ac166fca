# Check the reorder's left hops after hold repair

source $::env(LINK_ROOT)/kupang_scan/tcl/kupang.tcl

# Import the tool from the checkout
if { [info exists ::env(PYTHONPATH)] && $::env(PYTHONPATH) ne "" } {
  set ::env(PYTHONPATH) $::env(LINK_ROOT):$::env(PYTHONPATH)
} else {
  set ::env(PYTHONPATH) $::env(LINK_ROOT)
}

# Write the session's parasitics for the check
# The flow estimates its clock wires with its own RC (M5, set before the tree),
# which a second OpenROAD would replace with the platform's. The check reads
# this estimate instead, one SPEF per corner, so it times the left hops on the
# parasitics that the flow's hold repair saw.
set check_out $::env(REORDER_OUT)/check_left
file mkdir $check_out
set spef_root $check_out/flow_parasitics
foreach corner {fast slow} {
  file delete -force ${spef_root}_$corner.spef
}
estimate_parasitics -placement -spef_file $spef_root.spef
foreach corner {fast slow} {
  if { ![file exists ${spef_root}_$corner.spef] } {
    error "reorder: the session wrote no parasitics for a corner named $corner"
  }
}

# Time the hops left to the flow in the shift mode
# The check runs on a copy in a second OpenROAD, so the flow's constraints stay
# loaded here. A hop still below the margin stops the stage with its reason.
set design [[ord::get_db_block] getName]
set check_start [clock seconds]
ks::check_left_in_session [list \
  out $check_out \
  config $::env(LINK_SCAN_CONFIG) \
  sdc_shift $::env(REORDER_SHIFT_SDC) \
  chains $::env(REORDER_OUT)/$design.chains.json \
  report $::env(REORDER_OUT)/$design.report.json \
  spef_fast ${spef_root}_fast.spef \
  spef_slow ${spef_root}_slow.spef \
  lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
  lib_fast $::env(FAST_LIB_FILES) \
  lib_slow $::env(SLOW_LIB_FILES)]
puts "reorder: left hops checked in [expr { [clock seconds] - $check_start }] s"
