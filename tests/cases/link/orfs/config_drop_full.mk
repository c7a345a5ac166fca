# Link block after the netlist drop, full size

include $(dir $(lastword $(MAKEFILE_LIST)))config_full.mk

export DESIGN_NICKNAME = link_drop_full

# The drop keeps the block's die and core boxes, SRAM positions and power grid
# (config_full.mk); only its cells are placed anew.

# Hold global placement back from the top-left corner
# The rows left of the top band of SRAMs hold the transmit FIFO. The placer
# fills them to about 80%, in the released block and in the drop alike, and
# the tree stage's hold repair of the stock chains then fills them to 93-98%.
# On the drop, the baseline's global routing overflowed there (3,745, all
# within x < 20 um and y > 120 um) while a rerun routed. A blockage of 75%
# density over these rows during global placement alone leaves about a quarter
# of them free for the repairs after the tree. Each entry is
# {x0 y0 x1 y1 max_density} in um and percent.
export LINK_PLACE_BLOCKAGES = {2.052 100.0 26.13 140.4 75}
export PRE_GLOBAL_PLACE_TCL = $(LINK_ROOT)/flow/place_blockage.tcl
export POST_GLOBAL_PLACE_TCL = $(LINK_ROOT)/flow/place_blockage.tcl

# Take the drop's versions of the files that it changes
LINK_DROP_RTL := $(wildcard $(LINK_ROOT)/tests/cases/link/drop/*.sv)
export VERILOG_FILES = $(sort $(filter-out $(addprefix %/,$(notdir $(LINK_DROP_RTL))), \
  $(wildcard $(LINK_RTL_DIR)/*.sv)) $(LINK_DROP_RTL))

# Repair slew again after timing repair at global routing
export POST_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/slew_repair.tcl
