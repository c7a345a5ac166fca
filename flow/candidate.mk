# Candidate branch: kupang-scan stitching

ifndef CANDIDATE_INCLUDED
CANDIDATE_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))baseline.mk

CANDIDATE_DESIGN = link_top
CANDIDATE_SHIFT_SDC = $(LINK_ROOT)/tests/cases/link/sdc/shift.sdc
CANDIDATE_FUNC_SDC = $(LINK_ROOT)/tests/cases/link/sdc/func.sdc
CANDIDATE_MODELS = $(LINK_ROOT)/tests/cases/link/tb

# Step sourced after the tree and ahead of timing repair (kupang-scan reorder)
CANDIDATE_PRE_REPAIR_TCL ?=

KUPANG = PYTHONPATH=$(LINK_ROOT) python3 -m kupang_scan

# Tool that stitches and reorders
# KUPANG_RELEASE=COMMIT takes the stitch and the reorder from the tool as it
# was at that commit, unpacked under build/, while the checks stay the
# checkout's. A block's first run uses it to show the released tool untuned.
KUPANG_TOOL_ROOT = $(LINK_ROOT)
ifdef KUPANG_RELEASE
override KUPANG_TOOL_ROOT := $(LINK_ROOT)/build/tool-$(KUPANG_RELEASE)
KUPANG_UNPACK := $(shell rm -rf $(KUPANG_TOOL_ROOT) && mkdir -p $(KUPANG_TOOL_ROOT) && \
  git -C $(LINK_ROOT) archive $(KUPANG_RELEASE) kupang_scan | tar -x -C $(KUPANG_TOOL_ROOT) && echo ok)
ifneq ($(KUPANG_UNPACK),ok)
$(error KUPANG_RELEASE=$(KUPANG_RELEASE): the tool could not be unpacked from git)
endif
endif

# Tool sources
# The stitch key leaves out the modules that only the checks import, so a
# change to a check reruns the checks alone.
CANDIDATE_TOOL = $(sort $(wildcard $(LINK_ROOT)/kupang_scan/*.py $(LINK_ROOT)/kupang_scan/tcl/*.tcl))
CANDIDATE_CHECK_MODULES = $(addprefix $(LINK_ROOT)/kupang_scan/,bench.py verify.py netlist.py \
  scanwire.py wires_or.py) $(wildcard $(LINK_ROOT)/kupang_scan/lockup_*.py)
CANDIDATE_STITCH_TOOL = $(filter-out $(addprefix $(KUPANG_TOOL_ROOT)/kupang_scan/,$(notdir $(CANDIDATE_CHECK_MODULES))), \
  $(sort $(wildcard $(KUPANG_TOOL_ROOT)/kupang_scan/*.py $(KUPANG_TOOL_ROOT)/kupang_scan/tcl/*.tcl)))

# Stitch settings handed to the stitch scripts
CANDIDATE_PREVIOUS_full ?=
CANDIDATE_PREVIOUS_reduced ?=
CANDIDATE_ENV = CANDIDATE_DESIGN=$(CANDIDATE_DESIGN) CANDIDATE_SHIFT_SDC=$(CANDIDATE_SHIFT_SDC) \
  CANDIDATE_FUNC_SDC=$(CANDIDATE_FUNC_SDC) KUPANG_TOOL_ROOT=$(KUPANG_TOOL_ROOT)
CANDIDATE_STITCH_SCRIPTS = $(addprefix $(LINK_ROOT)/flow/,candidate_stitch.sh candidate_kit.sh)
CANDIDATE_CHECK_SCRIPTS = $(addprefix $(LINK_ROOT)/flow/,candidate.mk candidate_kit.sh simlib.py)

# SRAM models for the shift bench
# Each SRAM master of the netlist gets the test block's own model where it has
# one, because the platform's model of fakeram7_256x32 merges new data into
# the old word, and the platform's model otherwise.
candidate_models = for macro in $$(grep -o '^ *fakeram[A-Za-z0-9_]*' $(1) | sort -u); do \
    if [ -f $(CANDIDATE_MODELS)/$$macro.v ]; then echo --model $(CANDIDATE_MODELS)/$$macro.v; \
    else echo --model $(FLOW_HOME)/platforms/asap7/verilog/$$macro.v; fi; done

# Define the candidate of one configuration
# $(1) configuration
define candidate_branch

CANDIDATE_DIR_$(1) = $(LINK_BUILD)/link-$(1)/candidate
CANDIDATE_KEY_$(1) := $$(call link_hash,$(CANDIDATE_STITCH_SCRIPTS) $(CANDIDATE_STITCH_TOOL) \
  $$(LINK_SCAN_$(1)) $(CANDIDATE_SHIFT_SDC) $(CANDIDATE_FUNC_SDC),$$(LINK_PLACE_KEY_$(1)) $(LINK_TOOLS) \
  $$(CANDIDATE_PREVIOUS_KEY_$(1)))

$$(eval $$(call branch_steps,$(1),candidate,$$(CANDIDATE_KEY_$(1)),,$(CANDIDATE_PRE_REPAIR_TCL)))

CANDIDATE_ROUTED_$(1) = $$(BRANCH_STAMPS_$(1)_candidate)/final-$$(BRANCH_KEY_$(1)_candidate_final)
CANDIDATE_STITCH_$(1) = $$(CANDIDATE_DIR_$(1))/stitch/$(CANDIDATE_DESIGN)
CANDIDATE_CHECK_KEY_$(1) := $$(call link_hash,$(CANDIDATE_CHECK_SCRIPTS) $(CANDIDATE_TOOL) \
  $$(wildcard $(CANDIDATE_MODELS)/fakeram*.v),$$(BRANCH_KEY_$(1)_candidate_final))
CANDIDATE_PICTURE_KEY_$(1) := $$(call link_hash,$(LINK_ROOT)/flow/candidate_picture.py,$$(CANDIDATE_KEY_$(1)))
CANDIDATE_WIRE_KEY_$(1) := $$(call link_hash,$(CANDIDATE_CHECK_SCRIPTS) $(CANDIDATE_TOOL),$$(BRANCH_KEY_$(1)_candidate_final) \
  $$(BRANCH_KEY_$(1)_baseline_final))

# Stitch the start database
$$(BRANCH_STAMPS_$(1)_candidate)/edit-$$(CANDIDATE_KEY_$(1)): | $$(LINK_STAMPS_$(1))/start-$$(LINK_PLACE_KEY_$(1)) \
  $$(CANDIDATE_PREVIOUS_STAMP_$(1))
	@echo "branch-candidate-$(1): stitch, key $$(CANDIDATE_KEY_$(1))"
	rm -rf $$(BRANCH_STAMPS_$(1)_candidate) $$(CANDIDATE_DIR_$(1))/edit $$(CANDIDATE_DIR_$(1))/stitch \
	  $$(CANDIDATE_DIR_$(1))/stage_times.txt
	mkdir -p $$(BRANCH_STAMPS_$(1)_candidate)
	start=$$$$(date +%s) && KUPANG_THREADS=$$(BRANCH_CORES_$(1)) $(CANDIDATE_ENV) \
	CANDIDATE_PREVIOUS=$$(CANDIDATE_PREVIOUS_$(1)) $(LINK_ROOT)/flow/candidate_stitch.sh $$(LINK_CONFIG_$(1)) $$(LINK_SCAN_$(1)) \
	  $$(LINK_DIR_$(1))/start/start.odb $$(CANDIDATE_DIR_$(1)) && \
	echo "stitch $$$$(( $$$$(date +%s) - start )) s" >> $$(CANDIDATE_DIR_$(1))/stage_times.txt
	touch $$@

# Draw the chains over the placement
$$(BRANCH_STAMPS_$(1)_candidate)/picture-$$(CANDIDATE_PICTURE_KEY_$(1)): | $$(BRANCH_STAMPS_$(1)_candidate)/edit-$$(CANDIDATE_KEY_$(1))
	rm -f $$(BRANCH_STAMPS_$(1)_candidate)/picture-*
	python3 $(LINK_ROOT)/flow/candidate_picture.py --snapshot $$(CANDIDATE_DIR_$(1))/stitch/snapshot.json \
	  --chains $$(CANDIDATE_STITCH_$(1)).chains.json --report $$(CANDIDATE_STITCH_$(1)).report.json \
	  --out $$(CANDIDATE_DIR_$(1))/chains.png
	touch $$@

# Trace the routed netlist's chains
$$(CANDIDATE_DIR_$(1))/stamps/verify-$$(CANDIDATE_CHECK_KEY_$(1)): private SHELL := /bin/bash
$$(CANDIDATE_DIR_$(1))/stamps/verify-$$(CANDIDATE_CHECK_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(CANDIDATE_DIR_$(1))/stamps/verify-$$(CANDIDATE_CHECK_KEY_$(1)): | $$(CANDIDATE_ROUTED_$(1))
	@echo "candidate-$(1): verify on the routed netlist"
	rm -rf $$(CANDIDATE_DIR_$(1))/stamps/verify-* $$(CANDIDATE_DIR_$(1))/verify
	mkdir -p $$(CANDIDATE_DIR_$(1))/verify
	kit="$$$$($(LINK_ROOT)/flow/candidate_kit.sh $$(LINK_CONFIG_$(1)))" && \
	$(KUPANG) verify $$$$kit --netlist $$(CANDIDATE_DIR_$(1))/6_final.v \
	  --scandef $$(CANDIDATE_STITCH_$(1)).scandef --chains $$(CANDIDATE_STITCH_$(1)).chains.json \
	  --config $$(LINK_SCAN_$(1)) --sdc-shift $(CANDIDATE_SHIFT_SDC) \
	  --out $$(CANDIDATE_DIR_$(1))/verify 2>&1 | tee $$(CANDIDATE_DIR_$(1))/verify/verify.log
	touch $$@

# Shift known patterns through the routed netlist
$$(CANDIDATE_DIR_$(1))/stamps/bench-$$(CANDIDATE_CHECK_KEY_$(1)): private SHELL := /bin/bash
$$(CANDIDATE_DIR_$(1))/stamps/bench-$$(CANDIDATE_CHECK_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(CANDIDATE_DIR_$(1))/stamps/bench-$$(CANDIDATE_CHECK_KEY_$(1)): | $$(CANDIDATE_ROUTED_$(1))
	@echo "candidate-$(1): shift bench on the routed netlist"
	rm -rf $$(CANDIDATE_DIR_$(1))/stamps/bench-* $$(CANDIDATE_DIR_$(1))/bench
	mkdir -p $$(CANDIDATE_DIR_$(1))/bench
	models="$$$$($$(call candidate_models,$$(CANDIDATE_DIR_$(1))/6_final.v))" && \
	$(KUPANG) shift-bench --chains $$(CANDIDATE_STITCH_$(1)).chains.json \
	  --netlist $$(CANDIDATE_DIR_$(1))/6_final.v --out $$(CANDIDATE_DIR_$(1))/bench/shift_bench.v \
	  --run $$$$models 2>&1 | tee $$(CANDIDATE_DIR_$(1))/bench/bench.log
	touch $$@

# Measure the scan wire of both branches
$$(CANDIDATE_DIR_$(1))/stamps/scan-wire-$$(CANDIDATE_WIRE_KEY_$(1)): private SHELL := /bin/bash
$$(CANDIDATE_DIR_$(1))/stamps/scan-wire-$$(CANDIDATE_WIRE_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(CANDIDATE_DIR_$(1))/stamps/scan-wire-$$(CANDIDATE_WIRE_KEY_$(1)): | $$(CANDIDATE_ROUTED_$(1)) \
  $$(BRANCH_STAMPS_$(1)_baseline)/final-$$(BRANCH_KEY_$(1)_baseline_final)
	@echo "candidate-$(1): scan wire of the candidate and the baseline"
	rm -rf $$(CANDIDATE_DIR_$(1))/stamps/scan-wire-* $$(CANDIDATE_DIR_$(1))/scan_wire
	mkdir -p $$(CANDIDATE_DIR_$(1))/scan_wire
	kit="$$$$($(LINK_ROOT)/flow/candidate_kit.sh $$(LINK_CONFIG_$(1)))" && \
	$(KUPANG) scan-wire $$$$kit --odb $$(CANDIDATE_DIR_$(1))/6_final.odb \
	  --chains $$(CANDIDATE_STITCH_$(1)).chains.json --config $$(LINK_SCAN_$(1)) \
	  --out $$(CANDIDATE_DIR_$(1))/scan_wire/candidate.json 2>&1 | tee $$(CANDIDATE_DIR_$(1))/scan_wire/candidate.log && \
	$(KUPANG) scan-wire $$$$kit --odb $$(BRANCH_DIR_$(1)_baseline)/6_final.odb \
	  --chains $$(BRANCH_DIR_$(1)_baseline)/edit/chains.json --config $$(LINK_SCAN_$(1)) \
	  --out $$(CANDIDATE_DIR_$(1))/scan_wire/baseline.json 2>&1 | tee $$(CANDIDATE_DIR_$(1))/scan_wire/baseline.log
	touch $$@

.PHONY: candidate-$(1) candidate-stitch-$(1) candidate-picture-$(1) candidate-routed-$(1) candidate-verify-$(1) \
  candidate-bench-$(1) scan-wire-$(1)
candidate-stitch-$(1): $$(BRANCH_STAMPS_$(1)_candidate)/edit-$$(CANDIDATE_KEY_$(1))
candidate-picture-$(1): $$(BRANCH_STAMPS_$(1)_candidate)/picture-$$(CANDIDATE_PICTURE_KEY_$(1))
candidate-routed-$(1): $$(CANDIDATE_ROUTED_$(1))
candidate-verify-$(1): $$(CANDIDATE_DIR_$(1))/stamps/verify-$$(CANDIDATE_CHECK_KEY_$(1))
candidate-bench-$(1): $$(CANDIDATE_DIR_$(1))/stamps/bench-$$(CANDIDATE_CHECK_KEY_$(1))
scan-wire-$(1): $$(CANDIDATE_DIR_$(1))/stamps/scan-wire-$$(CANDIDATE_WIRE_KEY_$(1))
candidate-$(1): branch-candidate-$(1) candidate-picture-$(1) candidate-verify-$(1) candidate-bench-$(1) \
  scan-wire-$(1)

endef

$(foreach config,full reduced,$(eval $(call candidate_branch,$(config))))

endif
