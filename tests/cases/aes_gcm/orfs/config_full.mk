# AES-GCM engine, full size

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = aes_gcm_full
export LINK_SCAN_CONFIG = $(LINK_ROOT)/tests/cases/aes_gcm/scan_full.toml

# Synthesis
# ABC gives the same netlist for every period from 1300 to 1500 ps, so this
# only follows the SDC.
export ABC_CLOCK_PERIOD_IN_PS = 1460

# Floorplan
# Scan twins, the clock tree, hold cells and repair took the link controller
# from 55% at the start to 65% routed, about 0.17 um2 a scannable register. By
# that figure the engine's 4,367 scannable registers take it from 55% to about
# 64% routed.
export CORE_UTILIZATION = 55
