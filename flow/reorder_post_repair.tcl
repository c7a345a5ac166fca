# Check the reorder's left hops after hold repair

source $::env(LINK_ROOT)/kupang_scan/tcl/kupang.tcl

# Import the tool from the checkout
if { [info exists ::env(PYTHONPATH)] && $::env(PYTHONPATH) ne "" } {
  set ::env(PYTHONPATH) $::env(LINK_ROOT):$::env(PYTHONPATH)
} else {
  set ::env(PYTHONPATH) $::env(LINK_ROOT)
}

# Time the hops left to the flow in the shift mode
# The check runs on a copy in a second OpenROAD, so the flow's constraints stay
# loaded here. A hop still below the margin stops the stage with its reason.
set design [[ord::get_db_block] getName]
set check_start [clock seconds]
ks::check_left_in_session [list \
  out $::env(REORDER_OUT)/check_left \
  config $::env(LINK_SCAN_CONFIG) \
  sdc_shift $::env(REORDER_SHIFT_SDC) \
  chains $::env(REORDER_OUT)/$design.chains.json \
  report $::env(REORDER_OUT)/$design.report.json \
  lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
  lib_fast $::env(FAST_LIB_FILES) \
  lib_slow $::env(SLOW_LIB_FILES)]
puts "reorder: left hops checked in [expr { [clock seconds] - $check_start }] s"
