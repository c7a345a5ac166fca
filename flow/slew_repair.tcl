# Slew repair after timing repair

# Repair slew once more before detailed routing
# The flow repairs slew at global routing ahead of timing repair, whose cloned
# gates and new buffers then load nets that were already repaired, and routed
# wires load a net more than the global-route estimate. The block's margin
# leaves room for both.
set slew_margin 20
if { [env_var_exists_and_non_empty BLOCK_SLEW_MARGIN] } {
  set slew_margin $::env(BLOCK_SLEW_MARGIN)
}
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -verbose

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental
