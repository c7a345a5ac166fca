# Link controller after the netlist drop

# Build folder and netlist
override LINK_BUILD = $(ROOT)/build/link_drop
override LINK_NICKNAME = link_drop
override LINK_CONFIG_FILE_full = config_drop_full.mk
override LINK_CONFIG_FILE_reduced = config_drop_reduced.mk
override LINK_SETTINGS = tests/cases/link/orfs/common.mk

# Sources
# The drop is a new version of two released RTL files, which stand in for
# them. The released files stay as they were, so the block before the drop
# keeps its start database.
LINK_DROP_RTL := $(wildcard $(ROOT)/tests/cases/link/drop/*.sv)
override LINK_RTL = $(sort $(filter-out $(addprefix %/,$(notdir $(LINK_DROP_RTL))), \
  $(wildcard $(ROOT)/tests/cases/link/rtl/*.sv)) $(LINK_DROP_RTL))

# Placement hook of the drop's start
override LINK_FLOORPLAN_INPUTS = $(LINK_FLOW_SDC) flow/common_dont_touch.tcl \
  flow/common_macros.tcl flow/place_blockage.tcl

# Previous SCANDEF
# The stitch keeps the chains of the release flow on the block before the
# drop, taken after its reorder in the tree stage. That stage is built by the
# link controller's own make, and its key stands for the file's content.
define link_drop_previous
LINK_DROP_PREVIOUS_KEY_$(1) := $$(shell MAKEFLAGS= $$(MAKE) -s --no-print-directory -C $$(ROOT) BLOCK=link stage-keys \
  | awk '$$$$1 == "BRANCH_KEY_$(1)_reorder_cts" { print $$$$2 }')
ifeq ($$(LINK_DROP_PREVIOUS_KEY_$(1)),)
$$(error link_drop: no key for the released block's reorder tree stage ($(1)))
endif
override CANDIDATE_PREVIOUS_$(1) = $$(ROOT)/build/link-$(1)/reorder/reorder/link_top.scandef
override CANDIDATE_PREVIOUS_KEY_$(1) = previous $$(LINK_DROP_PREVIOUS_KEY_$(1))
override CANDIDATE_PREVIOUS_STAMP_$(1) = $$(ROOT)/build/link-$(1)/reorder/stamps/cts-$$(LINK_DROP_PREVIOUS_KEY_$(1))

$$(CANDIDATE_PREVIOUS_STAMP_$(1)):
	$$(MAKE) --no-print-directory -C $$(ROOT) BLOCK=link $$@
endef
$(foreach config,full reduced,$(eval $(call link_drop_previous,$(config))))

# Slew repair after timing repair at global routing
override BRANCH_FILES_grt = $(filter %route.tcl %grt.tcl,$(BRANCH_HOOKS)) $(ROOT)/flow/slew_repair.tcl

# Sign-off of the drop
# The drop synchronizes the lane lock status, which the released limits list
# as an unsynchronized crossing, so the drop has limits of its own.
override LINK_SIGNOFF_CONFIG = signoff/drop.toml
NOISE_SIGNOFF_FILES = $(sort $(wildcard $(ROOT)/signoff/link*.toml $(ROOT)/signoff/drop*.toml \
  $(ROOT)/signoff/link*.json $(ROOT)/tests/cases/link/sdc/*.sdc))

# Noise band measured on the drop's own start
override RELEASE_BAND_full = $(ROOT)/runs/link_drop/noise/band_full.md
override RELEASE_BAND_reduced = $(ROOT)/runs/link_drop/noise/band_reduced.md
