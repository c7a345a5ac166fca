# Link block, full size

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = link_full
export LINK_SCAN_CONFIG = $(LINK_ROOT)/tests/cases/link/scan_full.toml
export ABC_CLOCK_PERIOD_IN_PS = 1700

# Fix the die and core boxes
# The scan twins and the tree take about 8 points of utilization, and the shift
# hops about 5,000 hold buffers. At 65% before stitching neither branch could
# legalize its hold buffers after the tree, and at 58% the candidate failed to
# legalize them after global routing (DPL-0036 in 5_1_grt), so the core was
# sized at 55%. A core sized by utilization grows with every change of the
# netlist and moves the SRAMs against the rows and the routing grid. The
# mended RTL's core grew by 0.27 um, and detailed routing of its baseline could
# not reach the pins of a replay SRAM (DRT-0255). The boxes below are those of
# the first full-size start at 55%, in um.
export CORE_UTILIZATION =
export DIE_AREA = 0 0 142.604 142.604
export CORE_AREA = 2.052 2.160 140.562 140.400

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
