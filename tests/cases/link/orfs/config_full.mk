# Link block, full size

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = link_full
export LINK_SCAN_CONFIG = $(LINK_ROOT)/tests/cases/link/scan_full.toml
export ABC_CLOCK_PERIOD_IN_PS = 1700

# The scan twins and the tree take about 8 points of utilization, and the shift
# hops about 5,000 hold buffers. At 65% before stitching neither branch could
# legalize its hold buffers after the tree, and at 58% the candidate failed to
# legalize them after global routing (DPL-0036 in 5_1_grt). The core is sized
# so that the stitched block sits near 60% and the routed one near 67%.
export CORE_UTILIZATION = 55

# Keep rows back from the SRAMs' pin edges
# With 2 um halos and 10 um channels, detailed routing could not reach the
# write-data and read-data pins of the replay SRAMs (DRT-0255 in 5_2_route of
# the baseline). The rows now stop 4 um from each SRAM, which leaves the pin
# edge a channel for routing.
export MACRO_PLACE_HALO = 4 2
export MACRO_ROWS_HALO_X = 4
export LINK_MACRO_CHANNEL = 12

# Repair slew again after timing repair at global routing
export POST_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/slew_repair.tcl
