# Branch hook after the clock tree

# Legalizer reach and hold cells of the branch steps
source [file join [file dirname [info script]] branch_repair.tcl]

# Run the branch's own step just ahead of timing repair
# The block flow's hook restores the SRAM clocks and dont-touch flags and
# rereads the constraints before it repairs. The step must see all of that,
# so it is chained onto the first call of repair_timing_helper.
if { [env_var_exists_and_non_empty BRANCH_PRE_REPAIR_TCL] } {
  rename repair_timing_helper branch_repair_timing_helper
  proc repair_timing_helper { args } {
    puts "branch: sourcing $::env(BRANCH_PRE_REPAIR_TCL) before timing repair"
    source $::env(BRANCH_PRE_REPAIR_TCL)
    rename repair_timing_helper {}
    rename branch_repair_timing_helper repair_timing_helper
    repair_timing_helper {*}$args
  }
}

# Repair timing as the block flow does
source $::env(BRANCH_POST_CTS_TCL)
if { [info commands branch_repair_timing_helper] ne "" } {
  error "branch: the block flow's hook never called repair_timing_helper"
}
