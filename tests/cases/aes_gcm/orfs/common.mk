# AES-GCM engine flow settings

export DESIGN_NAME = aes_gcm_top
export PLATFORM = asap7

ifndef LINK_ROOT
LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../../..)
endif
export LINK_ROOT
LINK_RTL_DIR ?= $(LINK_ROOT)/tests/cases/aes_gcm/rtl
export LINK_FLOW_SDC = $(LINK_ROOT)/tests/cases/aes_gcm/sdc/flow.sdc

# Sources
export VERILOG_FILES = $(sort $(wildcard $(LINK_RTL_DIR)/*.sv $(LINK_RTL_DIR)/*.v))
export SDC_FILE = $(LINK_FLOW_SDC)

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(LINK_ROOT)/flow/synth.tcl
export ADDER_MAP_FILE =
export LINK_MACROS =
export LINK_CLOCK_GATE_MIN ?= 8

# Floorplan
export CORE_UTILIZATION ?= 65
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(LINK_ROOT)/flow/common_dont_touch.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree and timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LINK_ROOT)/flow/common_pre_cts.tcl
export POST_CTS_TCL = $(LINK_ROOT)/flow/common_post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Slew repair after timing repair at global routing
# Timing repair clones gates after the flow's own slew repair, and the link
# controller's routed branches then broke the slew limit at the clones' inputs.
export POST_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/slew_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(LINK_ROOT)/flow/common_final_report.tcl
