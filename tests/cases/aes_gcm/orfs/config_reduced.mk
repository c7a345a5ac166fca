# AES-GCM engine, reduced size

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = aes_gcm_reduced
export LINK_PARAMS = $(LINK_ROOT)/tests/cases/aes_gcm/reduced.params
export LINK_SCAN_CONFIG = $(LINK_ROOT)/tests/cases/aes_gcm/scan_reduced.toml

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1460

# Floorplan
# The reduced size has more registers for its area, so it starts at 53% to
# route near 64% by the same growth a register as the full size.
export CORE_UTILIZATION = 53
