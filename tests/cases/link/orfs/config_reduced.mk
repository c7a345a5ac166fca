# Link block, reduced size

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = link_reduced
export LINK_PARAMS = $(LINK_ROOT)/tests/cases/link/reduced.params
export LINK_SCAN_CONFIG = $(LINK_ROOT)/tests/cases/link/scan_reduced.toml
export ABC_CLOCK_PERIOD_IN_PS = 1700

# Two SRAMs of 42 um need a core taller than 65% would give.
export CORE_UTILIZATION = 45
