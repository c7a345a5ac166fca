# Link block, full size

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = link_full
export LINK_SCAN_CONFIG = $(LINK_ROOT)/tests/cases/link/scan_full.toml
export ABC_CLOCK_PERIOD_IN_PS = 1700
