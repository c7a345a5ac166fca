# Branch hook after the clock tree

# Run the branch's own step ahead of repair
# The step sees the built tree under the flow's constraints, as repair will.
if { [env_var_exists_and_non_empty BRANCH_PRE_REPAIR_TCL] } {
  set ::clock_tree_built 1
  source $::env(LINK_FLOW_SDC)
  puts "branch: sourcing $::env(BRANCH_PRE_REPAIR_TCL) before timing repair"
  source $::env(BRANCH_PRE_REPAIR_TCL)
}

# Repair timing as the block flow does
source $::env(BRANCH_POST_CTS_TCL)
