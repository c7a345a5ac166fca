# Reorder branch of the link block

ifndef REORDER_INCLUDED
REORDER_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))candidate.mk

REORDER_EDIT_SCRIPTS = $(LINK_ROOT)/flow/reorder_edit.sh
REORDER_TREE_SCRIPTS = $(addprefix $(LINK_ROOT)/flow/,wire_rc.tcl reorder_post_cts.tcl reorder_post_repair.tcl)
REORDER_HOOK = $(LINK_ROOT)/flow/reorder_pre_repair.tcl
REORDER_CHECK_SCRIPTS = $(LINK_ROOT)/flow/reorder.mk $(CANDIDATE_CHECK_SCRIPTS)

# Define the reorder branch of one configuration
# $(1) configuration
define reorder_branch

REORDER_DIR_$(1) = $(LINK_BUILD)/link-$(1)/reorder
REORDER_PASS_$(1) = $$(REORDER_DIR_$(1))/reorder/$(CANDIDATE_DESIGN)

# The stitch is the candidate's, so its key follows the candidate's.
REORDER_KEY_$(1) := $$(call link_hash,$(REORDER_EDIT_SCRIPTS) $(REORDER_TREE_SCRIPTS),$$(CANDIDATE_KEY_$(1)))

# The hook finds its inputs in these variables of the flow. A run of the tool
# as released at an earlier commit keeps that release's hook settings.
REORDER_ORFS_$(1) = REORDER_CHAINS=$$(REORDER_DIR_$(1))/stitch/$(CANDIDATE_DESIGN).chains.json \
  REORDER_OUT=$$(REORDER_DIR_$(1))/reorder REORDER_SHIFT_SDC=$(CANDIDATE_SHIFT_SDC) \
  $(if $(KUPANG_RELEASE),KUPANG_TOOL_ROOT=$(KUPANG_TOOL_ROOT),POST_CTS_TCL=$(LINK_ROOT)/flow/reorder_post_cts.tcl \
    REORDER_WIRE_RC=$(LINK_ROOT)/flow/wire_rc.tcl) \
  $$(if $$(CANDIDATE_PREVIOUS_$(1)),REORDER_PREVIOUS=$$(CANDIDATE_PREVIOUS_$(1)))

$$(eval $$(call branch_steps,$(1),reorder,$$(REORDER_KEY_$(1)),$$(REORDER_ORFS_$(1)),$(REORDER_HOOK)))

REORDER_CTS_$(1) = $$(BRANCH_STAMPS_$(1)_reorder)/cts-$$(BRANCH_KEY_$(1)_reorder_cts)
REORDER_ROUTED_$(1) = $$(BRANCH_STAMPS_$(1)_reorder)/final-$$(BRANCH_KEY_$(1)_reorder_final)
REORDER_CHECK_KEY_$(1) := $$(call link_hash,$(REORDER_CHECK_SCRIPTS) $(CANDIDATE_TOOL) \
  $$(wildcard $(CANDIDATE_MODELS)/fakeram*.v),$$(BRANCH_KEY_$(1)_reorder_final))
REORDER_PICTURE_KEY_$(1) := $$(call link_hash,$(LINK_ROOT)/flow/candidate_picture.py,$$(BRANCH_KEY_$(1)_reorder_cts))

# Stitch the start database
$$(BRANCH_STAMPS_$(1)_reorder)/edit-$$(REORDER_KEY_$(1)): | $$(LINK_STAMPS_$(1))/start-$$(LINK_PLACE_KEY_$(1)) \
  $$(CANDIDATE_PREVIOUS_STAMP_$(1))
	@echo "branch-reorder-$(1): stitch, key $$(REORDER_KEY_$(1))"
	rm -rf $$(BRANCH_STAMPS_$(1)_reorder) $$(REORDER_DIR_$(1))/reorder $$(REORDER_DIR_$(1))/stage_times.txt
	mkdir -p $$(BRANCH_STAMPS_$(1)_reorder)
	start=$$$$(date +%s) && KUPANG_THREADS=$$(BRANCH_CORES_$(1)) $(CANDIDATE_ENV) \
	CANDIDATE_PREVIOUS=$$(CANDIDATE_PREVIOUS_$(1)) $(REORDER_EDIT_SCRIPTS) $$(LINK_CONFIG_$(1)) $$(LINK_SCAN_$(1)) $$(LINK_DIR_$(1))/start/start.odb \
	  $$(CANDIDATE_DIR_$(1)) $$(BRANCH_STAMPS_$(1)_candidate)/edit-$$(CANDIDATE_KEY_$(1)) $$(REORDER_DIR_$(1)) && \
	echo "stitch $$$$(( $$$$(date +%s) - start )) s" >> $$(REORDER_DIR_$(1))/stage_times.txt
	touch $$@

# Draw the reordered chains over the placement after the tree
$$(BRANCH_STAMPS_$(1)_reorder)/picture-$$(REORDER_PICTURE_KEY_$(1)): | $$(REORDER_CTS_$(1))
	rm -f $$(BRANCH_STAMPS_$(1)_reorder)/picture-*
	python3 $(LINK_ROOT)/flow/candidate_picture.py --snapshot $$(REORDER_DIR_$(1))/reorder/snapshot.json \
	  --chains $$(REORDER_PASS_$(1)).chains.json --report $$(REORDER_PASS_$(1)).report.json \
	  --out $$(REORDER_DIR_$(1))/chains.png
	touch $$@

# Trace the routed netlist's chains
$$(REORDER_DIR_$(1))/stamps/verify-$$(REORDER_CHECK_KEY_$(1)): private SHELL := /bin/bash
$$(REORDER_DIR_$(1))/stamps/verify-$$(REORDER_CHECK_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(REORDER_DIR_$(1))/stamps/verify-$$(REORDER_CHECK_KEY_$(1)): | $$(REORDER_ROUTED_$(1))
	@echo "reorder-$(1): verify on the routed netlist"
	rm -rf $$(REORDER_DIR_$(1))/stamps/verify-* $$(REORDER_DIR_$(1))/verify
	mkdir -p $$(REORDER_DIR_$(1))/verify
	kit="$$$$($(LINK_ROOT)/flow/candidate_kit.sh $$(LINK_CONFIG_$(1)))" && \
	$(KUPANG) verify $$$$kit --netlist $$(REORDER_DIR_$(1))/6_final.v \
	  --scandef $$(REORDER_PASS_$(1)).scandef --chains $$(REORDER_PASS_$(1)).chains.json \
	  --config $$(LINK_SCAN_$(1)) --sdc-shift $(CANDIDATE_SHIFT_SDC) \
	  --out $$(REORDER_DIR_$(1))/verify 2>&1 | tee $$(REORDER_DIR_$(1))/verify/verify.log
	touch $$@

# Time the scan hops of the routed database in the shift mode
# The flow extracts one corner, so its SPEF stands for both.
$$(REORDER_DIR_$(1))/stamps/timing-$$(REORDER_CHECK_KEY_$(1)): private SHELL := /bin/bash
$$(REORDER_DIR_$(1))/stamps/timing-$$(REORDER_CHECK_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(REORDER_DIR_$(1))/stamps/timing-$$(REORDER_CHECK_KEY_$(1)): | $$(REORDER_ROUTED_$(1))
	@echo "reorder-$(1): shift timing on the routed database"
	rm -rf $$(REORDER_DIR_$(1))/stamps/timing-* $$(REORDER_DIR_$(1))/timing
	mkdir -p $$(REORDER_DIR_$(1))/timing
	kit="$$$$($(LINK_ROOT)/flow/candidate_kit.sh $$(LINK_CONFIG_$(1)))" && \
	$(KUPANG) verify $$$$kit --timing --odb $$(REORDER_DIR_$(1))/6_final.odb \
	  --spef-fast $$(REORDER_DIR_$(1))/6_final.spef --spef-slow $$(REORDER_DIR_$(1))/6_final.spef \
	  --scandef $$(REORDER_PASS_$(1)).scandef --chains $$(REORDER_PASS_$(1)).chains.json \
	  --config $$(LINK_SCAN_$(1)) --sdc-shift $(CANDIDATE_SHIFT_SDC) \
	  --out $$(REORDER_DIR_$(1))/timing 2>&1 | tee $$(REORDER_DIR_$(1))/timing/timing.log
	touch $$@

# Shift known patterns through the routed netlist
$$(REORDER_DIR_$(1))/stamps/bench-$$(REORDER_CHECK_KEY_$(1)): private SHELL := /bin/bash
$$(REORDER_DIR_$(1))/stamps/bench-$$(REORDER_CHECK_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(REORDER_DIR_$(1))/stamps/bench-$$(REORDER_CHECK_KEY_$(1)): | $$(REORDER_ROUTED_$(1))
	@echo "reorder-$(1): shift bench on the routed netlist"
	rm -rf $$(REORDER_DIR_$(1))/stamps/bench-* $$(REORDER_DIR_$(1))/bench
	mkdir -p $$(REORDER_DIR_$(1))/bench
	models="$$$$($$(call candidate_models,$$(REORDER_DIR_$(1))/6_final.v))" && \
	$(KUPANG) shift-bench --chains $$(REORDER_PASS_$(1)).chains.json \
	  --netlist $$(REORDER_DIR_$(1))/6_final.v --out $$(REORDER_DIR_$(1))/bench/shift_bench.v \
	  --run $$$$models 2>&1 | tee $$(REORDER_DIR_$(1))/bench/bench.log
	touch $$@

# Measure the routed scan wire
# The baseline's figure comes from the candidate's scan-wire target, so this
# branch never starts a baseline run of its own.
$$(REORDER_DIR_$(1))/stamps/scan-wire-$$(REORDER_CHECK_KEY_$(1)): private SHELL := /bin/bash
$$(REORDER_DIR_$(1))/stamps/scan-wire-$$(REORDER_CHECK_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(REORDER_DIR_$(1))/stamps/scan-wire-$$(REORDER_CHECK_KEY_$(1)): | $$(REORDER_ROUTED_$(1))
	@echo "reorder-$(1): scan wire"
	rm -rf $$(REORDER_DIR_$(1))/stamps/scan-wire-* $$(REORDER_DIR_$(1))/scan_wire
	mkdir -p $$(REORDER_DIR_$(1))/scan_wire
	kit="$$$$($(LINK_ROOT)/flow/candidate_kit.sh $$(LINK_CONFIG_$(1)))" && \
	$(KUPANG) scan-wire $$$$kit --odb $$(REORDER_DIR_$(1))/6_final.odb \
	  --chains $$(REORDER_PASS_$(1)).chains.json --config $$(LINK_SCAN_$(1)) \
	  --out $$(REORDER_DIR_$(1))/scan_wire/reorder.json 2>&1 | tee $$(REORDER_DIR_$(1))/scan_wire/reorder.log
	touch $$@

.PHONY: reorder-$(1) reorder-stitch-$(1) reorder-picture-$(1) reorder-routed-$(1) reorder-verify-$(1) \
  reorder-timing-$(1) reorder-bench-$(1) reorder-scan-wire-$(1)
reorder-stitch-$(1): $$(BRANCH_STAMPS_$(1)_reorder)/edit-$$(REORDER_KEY_$(1))
reorder-picture-$(1): $$(BRANCH_STAMPS_$(1)_reorder)/picture-$$(REORDER_PICTURE_KEY_$(1))
reorder-routed-$(1): $$(REORDER_ROUTED_$(1))
reorder-verify-$(1): $$(REORDER_DIR_$(1))/stamps/verify-$$(REORDER_CHECK_KEY_$(1))
reorder-timing-$(1): $$(REORDER_DIR_$(1))/stamps/timing-$$(REORDER_CHECK_KEY_$(1))
reorder-bench-$(1): $$(REORDER_DIR_$(1))/stamps/bench-$$(REORDER_CHECK_KEY_$(1))
reorder-scan-wire-$(1): $$(REORDER_DIR_$(1))/stamps/scan-wire-$$(REORDER_CHECK_KEY_$(1))
reorder-$(1): branch-reorder-$(1) reorder-picture-$(1) reorder-verify-$(1) reorder-timing-$(1) \
  reorder-bench-$(1) reorder-scan-wire-$(1)
	@echo "reorder-$(1): reorder pass figures"
	@CANDIDATE_DESIGN=$(CANDIDATE_DESIGN) python3 $(LINK_ROOT)/flow/reorder_figures.py $$(REORDER_DIR_$(1))

endef

$(foreach config,full reduced,$(eval $(call reorder_branch,$(config))))

endif
