# Repair settings of the branch steps
# Sourced by the branch's hook after the tree and ahead of global routing, so
# that both repairs of every branch run alike.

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

# Repair hold with the platform's delay cells
# The platform bars every *xp* cell, its hold buffers (HB*xp67) among them, so
# the flow repaired each short scan hop with two or three BUFx2. In the full
# block's transmit FIFO corner the baseline so placed 762 BUFx2 on scan hops in
# 480 um2, and global routing overflowed there (GRT-0116). Setup is repaired
# first with the platform's list; the delay cells are then allowed for the hold
# repair only, and barred again after it.
# BRANCH_HOLD_CELLS lists them; empty keeps the platform's list for both.
if { [info commands branch_repair_timing_both] eq ""
     && [env_var_exists_and_non_empty BRANCH_HOLD_CELLS] } {
  rename repair_timing_helper branch_repair_timing_both
  proc repair_timing_helper { args } {
    if { [lsearch -exact $args -setup] >= 0 || [lsearch -exact $args -hold] >= 0 } {
      branch_repair_timing_both {*}$args
      return
    }
    set cells [get_lib_cells $::env(BRANCH_HOLD_CELLS)]
    if { [llength $cells] == 0 } {
      error "branch: no hold cells match '$::env(BRANCH_HOLD_CELLS)'"
    }
    branch_repair_timing_both -setup {*}$args
    unset_dont_use $cells
    puts "branch: hold repair may use [llength $cells] delay cells ($::env(BRANCH_HOLD_CELLS))"
    set status [catch { branch_repair_timing_both -hold {*}$args } message options]
    set_dont_use $cells
    return -options $options $message
  }
}

# Give global routing the capacity that the router asks for
# The platform's floorplan stores a layer adjustment of 25%. On the mended
# link controller the baseline's timing repair at global routing stopped with
# GRT-0232 after its incremental routes ran out of room, and the router named
# 16% as the adjustment that would hold them. Both branches take it. The
# routing layers are known in the global-route stage only, which is the one
# that routes.
if { [env_var_exists_and_non_empty MIN_ROUTING_LAYER] } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.16
  puts "branch: global routing layer adjustment 0.16 on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
}
