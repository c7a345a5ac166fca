# Link block after the netlist drop, reduced size

include $(dir $(lastword $(MAKEFILE_LIST)))config_reduced.mk

export DESIGN_NICKNAME = link_drop_reduced

# Keep the released floorplan
# A netlist drop keeps the block's die, core, SRAM positions and power grid,
# as at full size (config_drop_full.mk). The released reduced start's boxes,
# in um:
export CORE_UTILIZATION =
export DIE_AREA = 0 0 59.212 59.212
export CORE_AREA = 2.052 2.160 57.186 56.970

# Take the drop's versions of the files that it changes
LINK_DROP_RTL := $(wildcard $(LINK_ROOT)/tests/cases/link/drop/*.sv)
export VERILOG_FILES = $(sort $(filter-out $(addprefix %/,$(notdir $(LINK_DROP_RTL))), \
  $(wildcard $(LINK_RTL_DIR)/*.sv)) $(LINK_DROP_RTL))

# Repair slew again after timing repair at global routing
export POST_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/slew_repair.tcl
