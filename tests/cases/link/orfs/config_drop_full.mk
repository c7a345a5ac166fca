# Link block after the netlist drop, full size

include $(dir $(lastword $(MAKEFILE_LIST)))config_full.mk

export DESIGN_NICKNAME = link_drop_full

# Widen the row halos beside the SRAMs
# The drop's write stage drives the replay SRAMs' write data, and with the
# released 4 um row halos the detailed router found no path to pins of two
# SRAMs, one in each band (DRT-0255 in 5_2_route of the drop's first
# baseline). 5 um halos give each pin edge 1 um more. The
# channels stay at the released 12 um, because 14 um channels pushed each band
# of six SRAMs to the core's left edge, and the logic of the rows lost there
# crowded the rest of the core (the second baseline overflowed global routing).
export MACRO_PLACE_HALO = 5 2
export MACRO_ROWS_HALO_X = 5

# Take the drop's versions of the files that it changes
LINK_DROP_RTL := $(wildcard $(LINK_ROOT)/tests/cases/link/drop/*.sv)
export VERILOG_FILES = $(sort $(filter-out $(addprefix %/,$(notdir $(LINK_DROP_RTL))), \
  $(wildcard $(LINK_RTL_DIR)/*.sv)) $(LINK_DROP_RTL))

# Repair slew again after timing repair at global routing
export POST_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/slew_repair.tcl
