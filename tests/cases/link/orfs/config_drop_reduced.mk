# Link block after the netlist drop, reduced size

include $(dir $(lastword $(MAKEFILE_LIST)))config_reduced.mk

export DESIGN_NICKNAME = link_drop_reduced
export LINK_PARAMS = $(LINK_ROOT)/tests/cases/link/drop_reduced.params

# Repair slew again after timing repair at global routing
export POST_GLOBAL_ROUTE_TCL = $(LINK_ROOT)/flow/slew_repair.tcl
