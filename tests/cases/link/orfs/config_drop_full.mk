# Link block after the netlist drop, full size

include $(dir $(lastword $(MAKEFILE_LIST)))config_full.mk

export DESIGN_NICKNAME = link_drop_full

# Widen the channels beside the SRAMs
# The drop's write stage drives the replay SRAMs' write data, and with the
# released 12 um channels and 4 um row halos the detailed router found no path
# to pins of the replay SRAMs (DRT-0255 in 5_2_route of the drop's first
# baseline, at addr_in and rd_out of u_tx.u_replay.u_buffer). Channels of
# 14 um with 5 um halos leave each pin edge 1 um more for routing and keep the
# rows between the SRAMs as wide as before. The six SRAMs of a band then take
# 134 um of the 139 um core.
export MACRO_PLACE_HALO = 5 2
export MACRO_ROWS_HALO_X = 5
export LINK_MACRO_CHANNEL = 14

# Take the drop's versions of the files that it changes
LINK_DROP_RTL := $(wildcard $(LINK_ROOT)/tests/cases/link/drop/*.sv)
export VERILOG_FILES = $(sort $(filter-out $(addprefix %/,$(notdir $(LINK_DROP_RTL))), \
  $(wildcard $(LINK_RTL_DIR)/*.sv)) $(LINK_DROP_RTL))

# Repair slew again after timing repair at global routing
export POST_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/slew_repair.tcl
