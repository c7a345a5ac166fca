# Link block after the netlist drop, full size

include $(dir $(lastword $(MAKEFILE_LIST)))config_full.mk

export DESIGN_NICKNAME = link_drop_full
export LINK_PARAMS = $(LINK_ROOT)/tests/cases/link/drop.params

# Repair slew again after timing repair at global routing
export POST_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/slew_repair.tcl
