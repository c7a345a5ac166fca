# Reorder branch hook after the clock tree

# Repair as every branch does
source [file join [file dirname [info script]] branch_post_cts.tcl]

# Check the hops that the reorder left to that repair
source [file join [file dirname [info script]] reorder_post_repair.tcl]
