# AES-GCM engine, full size

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = aes_gcm_full
export LINK_SCAN_CONFIG = $(LINK_ROOT)/tests/cases/aes_gcm/scan_full.toml

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1300

# Floorplan
export CORE_UTILIZATION = 55
