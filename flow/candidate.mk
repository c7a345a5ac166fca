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

# Tool sources
# The stitch key leaves out the modules that only the checks import, so a
# change to a check reruns the checks alone.
CANDIDATE_TOOL = $(sort $(wildcard $(LINK_ROOT)/kupang_scan/*.py $(LINK_ROOT)/kupang_scan/tcl/*.tcl))
CANDIDATE_CHECK_MODULES = $(addprefix $(LINK_ROOT)/kupang_scan/,bench.py verify.py netlist.py \
  scanwire.py wires_or.py)
CANDIDATE_STITCH_TOOL = $(filter-out $(CANDIDATE_CHECK_MODULES),$(CANDIDATE_TOOL))

# Kit files as tool options, in the flow's own order
candidate_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LINK_CONFIG_$(1)) LINK_ROOT=$(LINK_ROOT) $(2)
candidate_kit = $(call candidate_orfs,$(1),print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
  print-FAST_LIB_FILES print-SLOW_LIB_FILES) | awk '{ \
    option = $$1 ~ /LEF/ ? "--lef" : $$1 ~ /FAST/ ? "--lib-fast" : "--lib-slow"; \
    for (field = 2; field <= NF; field++) printf "%s %s ", option, $$field }'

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
CANDIDATE_KEY_$(1) := $$(call link_hash,$(LINK_ROOT)/flow/candidate.mk $(CANDIDATE_STITCH_TOOL) \
  $$(LINK_SCAN_$(1)) $(CANDIDATE_SHIFT_SDC) $(CANDIDATE_FUNC_SDC),$$(LINK_PLACE_KEY_$(1)) $(LINK_TOOLS))

$$(eval $$(call branch_steps,$(1),candidate,$$(CANDIDATE_KEY_$(1)),,$(CANDIDATE_PRE_REPAIR_TCL)))

CANDIDATE_ROUTED_$(1) = $$(BRANCH_STAMPS_$(1)_candidate)/final-$$(BRANCH_KEY_$(1)_candidate_final)
CANDIDATE_STITCH_$(1) = $$(CANDIDATE_DIR_$(1))/stitch/$(CANDIDATE_DESIGN)
CANDIDATE_CHECK_KEY_$(1) := $$(call link_hash,$(CANDIDATE_TOOL) $(LINK_ROOT)/flow/simlib.py \
  $$(wildcard $(CANDIDATE_MODELS)/fakeram*.v),$$(BRANCH_KEY_$(1)_candidate_final))
CANDIDATE_WIRE_KEY_$(1) := $$(call link_hash,$(CANDIDATE_TOOL),$$(BRANCH_KEY_$(1)_candidate_final) \
  $$(BRANCH_KEY_$(1)_baseline_final))

# Stitch the start database
$$(BRANCH_STAMPS_$(1)_candidate)/edit-$$(CANDIDATE_KEY_$(1)): private SHELL := /bin/bash
$$(BRANCH_STAMPS_$(1)_candidate)/edit-$$(CANDIDATE_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(BRANCH_STAMPS_$(1)_candidate)/edit-$$(CANDIDATE_KEY_$(1)): | $$(LINK_STAMPS_$(1))/start-$$(LINK_PLACE_KEY_$(1))
	@echo "branch-candidate-$(1): stitch, key $$(CANDIDATE_KEY_$(1))"
	rm -rf $$(BRANCH_STAMPS_$(1)_candidate) $$(CANDIDATE_DIR_$(1))/edit $$(CANDIDATE_DIR_$(1))/stitch \
	  $$(CANDIDATE_DIR_$(1))/stage_times.txt
	mkdir -p $$(BRANCH_STAMPS_$(1)_candidate) $$(CANDIDATE_DIR_$(1))/edit
	kit="$$$$($$(call candidate_kit,$(1)))" && start=$$$$(date +%s) && \
	KUPANG_THREADS=$$(BRANCH_CORES_$(1)) $(KUPANG) stitch $$$$kit \
	  --odb $$(LINK_DIR_$(1))/start/start.odb --sdc-shift $(CANDIDATE_SHIFT_SDC) \
	  --sdc-func $(CANDIDATE_FUNC_SDC) --config $$(LINK_SCAN_$(1)) \
	  --out $$(CANDIDATE_DIR_$(1))/stitch 2>&1 | tee $$(CANDIDATE_DIR_$(1))/edit/stitch.log && \
	echo "stitch $$$$(( $$$$(date +%s) - start )) s" >> $$(CANDIDATE_DIR_$(1))/stage_times.txt
	cat $$(CANDIDATE_STITCH_$(1)).report.txt
	cp $$(CANDIDATE_STITCH_$(1)).odb $$(CANDIDATE_DIR_$(1))/edit/3_3_place_gp.odb
	touch $$@

# Trace the routed netlist's chains
$$(CANDIDATE_DIR_$(1))/stamps/verify-$$(CANDIDATE_CHECK_KEY_$(1)): private SHELL := /bin/bash
$$(CANDIDATE_DIR_$(1))/stamps/verify-$$(CANDIDATE_CHECK_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(CANDIDATE_DIR_$(1))/stamps/verify-$$(CANDIDATE_CHECK_KEY_$(1)): | $$(CANDIDATE_ROUTED_$(1))
	@echo "candidate-$(1): verify on the routed netlist"
	rm -rf $$(CANDIDATE_DIR_$(1))/stamps/verify-* $$(CANDIDATE_DIR_$(1))/verify
	mkdir -p $$(CANDIDATE_DIR_$(1))/verify
	kit="$$$$($$(call candidate_kit,$(1)))" && \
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
	kit="$$$$($$(call candidate_kit,$(1)))" && \
	$(KUPANG) scan-wire $$$$kit --odb $$(CANDIDATE_DIR_$(1))/6_final.odb \
	  --chains $$(CANDIDATE_STITCH_$(1)).chains.json --config $$(LINK_SCAN_$(1)) \
	  --out $$(CANDIDATE_DIR_$(1))/scan_wire/candidate.json 2>&1 | tee $$(CANDIDATE_DIR_$(1))/scan_wire/candidate.log && \
	$(KUPANG) scan-wire $$$$kit --odb $$(BRANCH_DIR_$(1)_baseline)/6_final.odb \
	  --chains $$(BRANCH_DIR_$(1)_baseline)/edit/chains.json --config $$(LINK_SCAN_$(1)) \
	  --out $$(CANDIDATE_DIR_$(1))/scan_wire/baseline.json 2>&1 | tee $$(CANDIDATE_DIR_$(1))/scan_wire/baseline.log
	touch $$@

.PHONY: candidate-$(1) candidate-stitch-$(1) candidate-routed-$(1) candidate-verify-$(1) \
  candidate-bench-$(1) scan-wire-$(1)
candidate-stitch-$(1): $$(BRANCH_STAMPS_$(1)_candidate)/edit-$$(CANDIDATE_KEY_$(1))
candidate-routed-$(1): $$(CANDIDATE_ROUTED_$(1))
candidate-verify-$(1): $$(CANDIDATE_DIR_$(1))/stamps/verify-$$(CANDIDATE_CHECK_KEY_$(1))
candidate-bench-$(1): $$(CANDIDATE_DIR_$(1))/stamps/bench-$$(CANDIDATE_CHECK_KEY_$(1))
scan-wire-$(1): $$(CANDIDATE_DIR_$(1))/stamps/scan-wire-$$(CANDIDATE_WIRE_KEY_$(1))
candidate-$(1): branch-candidate-$(1) candidate-verify-$(1) candidate-bench-$(1) scan-wire-$(1)

endef

$(foreach config,full reduced,$(eval $(call candidate_branch,$(config))))

endif
