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
