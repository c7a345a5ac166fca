# Link controller after the netlist drop

# Build folder and netlist
override LINK_BUILD = $(ROOT)/build/link_drop
override LINK_NICKNAME = link_drop
override LINK_CONFIG_FILE_full = config_drop_full.mk
override LINK_CONFIG_FILE_reduced = config_drop_reduced.mk
override LINK_PARAMS_full = $(ROOT)/tests/cases/link/drop.params
override LINK_PARAMS_reduced = $(ROOT)/tests/cases/link/drop_reduced.params
override LINK_SETTINGS = tests/cases/link/orfs/common.mk tests/cases/link/link_drop.block.mk

# Slew repair after timing repair at global routing
override BRANCH_FILES_grt = $(filter %route.tcl %grt.tcl,$(BRANCH_HOOKS)) $(ROOT)/flow/slew_repair.tcl

# Noise band measured on the drop's own start
override RELEASE_BAND_full = $(ROOT)/runs/link_drop/noise/band_full.md
override RELEASE_BAND_reduced = $(ROOT)/runs/link_drop/noise/band_reduced.md
