# Link block, full size

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = link_full
export LINK_SCAN_CONFIG = $(LINK_ROOT)/tests/cases/link/scan_full.toml
export ABC_CLOCK_PERIOD_IN_PS = 1700

# The scan twins and the tree take about 8 points of utilization, and at 65%
# before stitching the branches could not legalize their hold buffers. The core
# is sized so that the stitched block sits near 65%.
export CORE_UTILIZATION = 58
