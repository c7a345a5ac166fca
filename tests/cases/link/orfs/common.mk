# Link block flow settings

export DESIGN_NAME = link_top
export PLATFORM = asap7

ifndef LINK_ROOT
LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../../..)
endif
export LINK_ROOT
LINK_RTL_DIR ?= $(LINK_ROOT)/tests/cases/link/rtl
export LINK_SDC_DIR ?= $(LINK_ROOT)/tests/cases/link/sdc
export LINK_FLOW_SDC = $(LINK_SDC_DIR)/flow.sdc

# Sources
export VERILOG_FILES = $(sort $(wildcard $(LINK_RTL_DIR)/*.sv $(LINK_RTL_DIR)/*.v))
export SDC_FILE = $(LINK_FLOW_SDC)
export LINK_MACROS = fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(LINK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LINK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners
# The SRAMs have a single typical view, so it goes into both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(LINK_ROOT)/flow/synth.tcl
export ADDER_MAP_FILE =
export LINK_CLOCK_GATE_MIN ?= 8

# Floorplan
export CORE_UTILIZATION ?= 65
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(LINK_ROOT)/flow/common_dont_touch.tcl
export MACRO_PLACEMENT_TCL = $(LINK_ROOT)/flow/common_macros.tcl
# The macros are placed by script. The macro placer still checks that each one
# fits with its halo, so the halo is kept to the rows' halo.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export LINK_MACRO_CHANNEL ?= 10
export LINK_MACRO_LOGIC_BAND ?= 20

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

# Final report
export PRE_FINAL_REPORT_TCL = $(LINK_ROOT)/flow/common_final_report.tcl
