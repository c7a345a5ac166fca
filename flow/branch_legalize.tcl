# Legalizer reach in the branch steps

# Let the legalizer reach further
# The shift hops take about 5,000 hold buffers after the tree, which crowd some
# regions beyond the legalizer's default reach (500 sites, 100 rows), and both
# branches then stopped with DPL-0036. Cells the default reach can place are
# placed as before.
if { [info commands branch_detailed_placement] eq "" } {
  rename detailed_placement branch_detailed_placement
  proc detailed_placement { args } {
    if { [lsearch -exact $args -max_displacement] < 0 } {
      lappend args -max_displacement {2000 400}
    }
    branch_detailed_placement {*}$args
  }
}
