# Link block after the netlist drop, full size

include $(dir $(lastword $(MAKEFILE_LIST)))config_full.mk

export DESIGN_NICKNAME = link_drop_full

# Keep the released floorplan
# A netlist drop keeps the block's die, core, SRAM positions and power grid;
# only its cells are placed anew. Sized by utilization, the drop's core grew
# by 0.49 um a side, which moved every SRAM by 0.49 um against the power grid
# and the rows. The first drop start so built stopped detailed routing at the
# pin edges of two SRAMs (DRT-0255), and wider row halos (5 um) then made the
# legalization after the tree's hold repair move the placement by 57% and 80%
# (runs/link_drop/baseline). The released block routed with these die and
# core boxes, 12 um channels and 4 um halos (config_full.mk, whose halos and
# channels stand). The released start's boxes, in um:
export CORE_UTILIZATION =
export DIE_AREA = 0 0 142.604 142.604
export CORE_AREA = 2.052 2.160 140.562 140.400

# Take the drop's versions of the files that it changes
LINK_DROP_RTL := $(wildcard $(LINK_ROOT)/tests/cases/link/drop/*.sv)
export VERILOG_FILES = $(sort $(filter-out $(addprefix %/,$(notdir $(LINK_DROP_RTL))), \
  $(wildcard $(LINK_RTL_DIR)/*.sv)) $(LINK_DROP_RTL))

# Repair slew again after timing repair at global routing
export POST_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/slew_repair.tcl
