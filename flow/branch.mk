# Branch steps from an edited placement

ifndef BRANCH_INCLUDED
BRANCH_INCLUDED := yes

ifndef LINK_ORFS_ARGS
include $(dir $(lastword $(MAKEFILE_LIST)))link.mk
endif

BRANCH_CORES_full ?= 12

# Hold margin of the repairs after the tree and after global routing
# At the block's 20 ps, nearly every scan hop of the full block fell a few
# picoseconds short, and the hold buffers ran out (RSZ-0060) or failed to
# legalize (DPL-0036) in both branches. Placement-estimated hold slack on the
# scan hops lay within 6.1 ps of the routed figure at the 99th percentile and
# 12.6 ps at most, and the SDC carries the 5% derates and 10 ps of uncertainty.
BRANCH_HOLD_MARGIN ?= 10

# Delay cells that the hold repairs may use (flow/branch_repair.tcl)
BRANCH_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Clock tree buffers
# With no list the tree builder took BUFx24 for every level. Each transmit
# FIFO entry's gated clock (128 registers) got about nine of them, and the
# baseline had 141 (62 um2) in the 480 um2 corner where global routing
# overflowed. BUFx12 has half the area.
BRANCH_CTS_BUFFERS ?= BUFx12_ASAP7_75t_R
BRANCH_CORES_reduced ?= 6

# The block flow's own repair after the tree
BRANCH_POST_CTS ?= $(LINK_ROOT)/flow/common_post_cts.tcl

# Buffer for ports that a branch's edit connects (the platform's port buffer)
BRANCH_PORT_BUFFER ?= BUFx2_ASAP7_75t_R

# Stage inputs
# A stage's key hashes the files that only it reads and the key of the stage
# before it. Any other hook of the block flow counts as a placement input, so
# that a change to it reruns the branch from the start database.
BRANCH_HOOKS := $(sort $(wildcard $(LINK_ROOT)/flow/common_*.tcl))
BRANCH_FILES_cts = $(filter %_cts.tcl,$(BRANCH_HOOKS)) $(LINK_ROOT)/flow/branch_post_cts.tcl \
  $(LINK_ROOT)/flow/branch_repair.tcl \
  $(LINK_ROOT)/tests/cases/link/sdc/flow.sdc
BRANCH_FILES_grt = $(filter %route.tcl %grt.tcl,$(BRANCH_HOOKS)) $(LINK_ROOT)/flow/slew_repair.tcl
BRANCH_FILES_final = $(filter %final_report.tcl,$(BRANCH_HOOKS))
BRANCH_FILES_place = $(LINK_ROOT)/flow/branch_pre_resize.tcl \
  $(filter-out $(BRANCH_FILES_cts) $(BRANCH_FILES_grt) $(BRANCH_FILES_final),$(BRANCH_HOOKS))
BRANCH_FILES_route =
BRANCH_FILES_gds =

# Stamps and times cleared when a stage reruns
BRANCH_SPACE := $(subst ,, )
BRANCH_FROM_place = place cts grt route final gds
BRANCH_FROM_cts = cts grt route final gds
BRANCH_FROM_grt = grt route final gds
BRANCH_FROM_route = route final gds
BRANCH_FROM_final = final gds
BRANCH_FROM_gds = gds

# Stage commands
# ORFS runs each list in order, so its make gets -j1 even under a parallel
# make of the branches.
BRANCH_ORFS_place = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
BRANCH_ORFS_cts = do-4_1_cts do-4_cts
BRANCH_ORFS_grt = do-5_1_grt
BRANCH_ORFS_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
BRANCH_ORFS_final = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
BRANCH_ORFS_gds = do-gds

# Define a branch
# $(1) configuration, $(2) branch name, $(3) key of the branch's edit,
# $(4) extra ORFS variables (OR_SEED), $(5) optional Tcl file that the
# post-CTS hook sources before timing repair.
# The branch's own edit rule must make $(BRANCH_DIR_$(1)_$(2))/stamps/edit-$(3)
# and write edit/3_3_place_gp.odb beside it.
define branch_steps

BRANCH_DIR_$(1)_$(2) = $(LINK_BUILD)/link-$(1)/$(2)
BRANCH_STAMPS_$(1)_$(2) = $$(BRANCH_DIR_$(1)_$(2))/stamps
BRANCH_KEY_$(1)_$(2)_edit := $(3)
BRANCH_ORFS_$(1)_$(2) = cd $$(BRANCH_DIR_$(1)_$(2)) && $(MAKE) -j1 --no-print-directory \
  HOLD_SLACK_MARGIN=$(BRANCH_HOLD_MARGIN) \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(LINK_CONFIG_$(1)) \
  WORK_HOME=$$(BRANCH_DIR_$(1)_$(2))/orfs RESULTS_DIR=$$(BRANCH_DIR_$(1)_$(2)) \
  LOG_DIR=$$(BRANCH_DIR_$(1)_$(2))/logs REPORTS_DIR=$$(BRANCH_DIR_$(1)_$(2))/reports \
  OBJECTS_DIR=$$(BRANCH_DIR_$(1)_$(2))/objects NUM_CORES=$$(BRANCH_CORES_$(1)) \
  LINK_RTL_DIR=$(LINK_RTL_DIR) LINK_SCAN_CONFIG=$$(LINK_SCAN_$(1)) \
  LINK_PARAMS=$$(LINK_PARAMS_$(1)) $(LINK_ORFS_ARGS) \
  PRE_RESIZE_TCL=$(LINK_ROOT)/flow/branch_pre_resize.tcl BRANCH_PORT_BUFFER=$(BRANCH_PORT_BUFFER) \
  POST_CTS_TCL=$(LINK_ROOT)/flow/branch_post_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(LINK_ROOT)/flow/branch_repair.tcl \
  BRANCH_HOLD_CELLS="$(BRANCH_HOLD_CELLS)" CTS_BUF_LIST="$(BRANCH_CTS_BUFFERS)" \
  BRANCH_POST_CTS_TCL=$(BRANCH_POST_CTS) \
  $(if $(5),BRANCH_PRE_REPAIR_TCL=$(abspath $(5))) $(4)
BRANCH_EXTRA_$(1)_$(2) = $(4)
BRANCH_HOOK_$(1)_$(2) = $(5)

$$(eval $$(call branch_stage,$(1),$(2),place,edit))
$$(eval $$(call branch_stage,$(1),$(2),cts,place))
$$(eval $$(call branch_stage,$(1),$(2),grt,cts))
$$(eval $$(call branch_stage,$(1),$(2),route,grt))
$$(eval $$(call branch_stage,$(1),$(2),final,route))
$$(eval $$(call branch_stage,$(1),$(2),gds,final))

.PHONY: branch-$(2)-$(1)
branch-$(2)-$(1): $$(BRANCH_STAMPS_$(1)_$(2))/gds-$$(BRANCH_KEY_$(1)_$(2)_gds)
	@echo "branch-$(2)-$(1): results in $$(BRANCH_DIR_$(1)_$(2))"
	@cat $$(BRANCH_DIR_$(1)_$(2))/stage_times.txt

endef

# Define one stage of a branch
# $(1) configuration, $(2) branch, $(3) stage, $(4) stage before
define branch_stage

BRANCH_KEY_$(1)_$(2)_$(3) := $$(call link_hash,$(LINK_ROOT)/flow/branch.mk $$(BRANCH_FILES_$(3)) \
  $$(if $$(filter place,$(3)),$(LINK_ROOT)/$(LINK_SETTINGS) $$(LINK_CONFIG_$(1))) \
  $$(if $$(filter cts,$(3)),$$(BRANCH_HOOK_$(1)_$(2))),$$(BRANCH_KEY_$(1)_$(2)_$(4)) $$(BRANCH_EXTRA_$(1)_$(2)))

$$(BRANCH_STAMPS_$(1)_$(2))/$(3)-$$(BRANCH_KEY_$(1)_$(2)_$(3)): | $$(BRANCH_STAMPS_$(1)_$(2))/$(4)-$$(BRANCH_KEY_$(1)_$(2)_$(4))
	@echo "branch-$(2)-$(1): $(3), key $$(BRANCH_KEY_$(1)_$(2)_$(3))"
	rm -f $$(foreach stage,$$(BRANCH_FROM_$(3)),$$(BRANCH_STAMPS_$(1)_$(2))/$$(stage)-*)
	touch $$(BRANCH_DIR_$(1)_$(2))/stage_times.txt
	sed -i -E '/^($$(subst $$(BRANCH_SPACE),|,$$(BRANCH_FROM_$(3)))) /d' $$(BRANCH_DIR_$(1)_$(2))/stage_times.txt
	$$(if $$(filter place,$(3)),cp $$(BRANCH_DIR_$(1)_$(2))/edit/3_3_place_gp.odb \
	  $$(LINK_DIR_$(1))/start/start.sdc $$(BRANCH_DIR_$(1)_$(2))/ && \
	  mv $$(BRANCH_DIR_$(1)_$(2))/start.sdc $$(BRANCH_DIR_$(1)_$(2))/2_floorplan.sdc)
	start=$$$$(date +%s); \
	$$(BRANCH_ORFS_$(1)_$(2)) $$(BRANCH_ORFS_$(3)) && \
	echo "$(3) $$$$(( $$$$(date +%s) - start )) s" >> $$(BRANCH_DIR_$(1)_$(2))/stage_times.txt
	touch $$@

endef

endif
