# Link block, reduced size

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = link_reduced
export LINK_PARAMS = $(LINK_ROOT)/tests/cases/link/reduced.params
export LINK_SCAN_CONFIG = $(LINK_ROOT)/tests/cases/link/scan_reduced.toml
export ABC_CLOCK_PERIOD_IN_PS = 1700

# Two SRAMs of 42 um need a core taller than 65% would give.
export CORE_UTILIZATION = 45

# Pad cells by two sites in global placement and one in detailed placement
# Unpadded, the router's last violations lay beside the power via stacks where
# the M2 rails meet the M5 straps, and a stubborn-tiles pass took minutes and
# gigabytes to clear them. Padding leaves fewer violations after the
# optimization passes, but one left over still costs a stubborn pass.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
