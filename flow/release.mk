# Release run of the link block

ifndef RELEASE_INCLUDED
RELEASE_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))reorder.mk

RELEASE_CORES ?= 6

# Noise band of each configuration, as make link-noise wrote it
RELEASE_BAND_full ?= $(LINK_ROOT)/runs/link/noise/band_full.md
RELEASE_BAND_reduced ?= $(LINK_ROOT)/runs/link/noise/band_reduced.md
RELEASE_SIGNOFF_FILES = $(LINK_ROOT)/flow/release.mk $(NOISE_SIGNOFF_FILES)

# Sign-off checks of the bars
# The RTL bench's own checks (bench, coverage, mutants, gatesim, rtl) and
# power judge the test block, not the scan insertion, and take most of a run.
RELEASE_SIGNOFF_CHECKS = slack,corners,parasitics,clocks,electrical,sdc,constrained,exceptions,placement,routing,grid,macros,drc,equiv,crossings,structure

# Lockup bench stimulus
# Resets are held for the bench's reset cycles and then released. The bench
# holds scan enable and test mode at the inverse of their shift values.
RELEASE_LOCKUP_ARGS ?= --clock clk_core=1.7 --clock clk_tx=2.8 --clock clk_rx=2.7 \
  --reset rst_core_n=0 --reset rst_tx_n=0 --reset rst_rx_n=0

# Define the release run of one configuration
# $(1) configuration
define release_run

RELEASE_DIR_$(1) = $(LINK_BUILD)/link-$(1)/release
RELEASE_STAMPS_$(1) = $$(RELEASE_DIR_$(1))/stamps
RELEASE_WIRE_KEY_$(1) := $$(call link_hash,$(LINK_ROOT)/flow/release.mk $(CANDIDATE_CHECK_SCRIPTS) \
  $(CANDIDATE_TOOL),$$(BRANCH_KEY_$(1)_baseline_final))
RELEASE_LOCKUP_KEY_$(1) := $$(call link_hash,$(LINK_ROOT)/flow/release.mk $(CANDIDATE_CHECK_SCRIPTS) \
  $(CANDIDATE_TOOL) $$(wildcard $(CANDIDATE_MODELS)/fakeram*.v),$$(BRANCH_KEY_$(1)_reorder_final))
RELEASE_SIGNOFF_KEY_$(1)_baseline := $$(call link_hash,$(RELEASE_SIGNOFF_FILES),$$(BRANCH_KEY_$(1)_baseline_gds))
RELEASE_SIGNOFF_KEY_$(1)_reorder := $$(call link_hash,$(RELEASE_SIGNOFF_FILES),$$(BRANCH_KEY_$(1)_reorder_gds))

# Measure the baseline's routed scan wire
$$(RELEASE_STAMPS_$(1))/baseline-wire-$$(RELEASE_WIRE_KEY_$(1)): private SHELL := /bin/bash
$$(RELEASE_STAMPS_$(1))/baseline-wire-$$(RELEASE_WIRE_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(RELEASE_STAMPS_$(1))/baseline-wire-$$(RELEASE_WIRE_KEY_$(1)): | \
  $$(BRANCH_STAMPS_$(1)_baseline)/final-$$(BRANCH_KEY_$(1)_baseline_final)
	@echo "release-$(1): scan wire of the baseline"
	mkdir -p $$(RELEASE_STAMPS_$(1)) $$(RELEASE_DIR_$(1))/baseline_wire
	rm -f $$(RELEASE_STAMPS_$(1))/baseline-wire-* $$(RELEASE_DIR_$(1))/baseline_wire/*
	kit="$$$$($(LINK_ROOT)/flow/candidate_kit.sh $$(LINK_CONFIG_$(1)))" && \
	$(KUPANG) scan-wire $$$$kit --odb $$(BRANCH_DIR_$(1)_baseline)/6_final.odb \
	  --chains $$(BRANCH_DIR_$(1)_baseline)/edit/chains.json --config $$(LINK_SCAN_$(1)) \
	  --out $$(RELEASE_DIR_$(1))/baseline_wire/baseline.json 2>&1 | \
	  tee $$(RELEASE_DIR_$(1))/baseline_wire/baseline.log
	touch $$@

# Simulate the routed release netlist with the lockup latches forced
$$(RELEASE_STAMPS_$(1))/lockup-$$(RELEASE_LOCKUP_KEY_$(1)): private SHELL := /bin/bash
$$(RELEASE_STAMPS_$(1))/lockup-$$(RELEASE_LOCKUP_KEY_$(1)): private .SHELLFLAGS := -o pipefail -c
$$(RELEASE_STAMPS_$(1))/lockup-$$(RELEASE_LOCKUP_KEY_$(1)): | $$(REORDER_ROUTED_$(1))
	@echo "release-$(1): lockup bench on the routed netlist"
	mkdir -p $$(RELEASE_STAMPS_$(1)) $$(RELEASE_DIR_$(1))/lockup
	rm -rf $$(RELEASE_STAMPS_$(1))/lockup-* $$(RELEASE_DIR_$(1))/lockup/*
	models="$$$$($$(call candidate_models,$$(REORDER_DIR_$(1))/6_final.v))" && \
	kit="$$$$($(LINK_ROOT)/flow/candidate_kit.sh $$(LINK_CONFIG_$(1)))" && \
	$(KUPANG) lockup-bench $$$$kit --netlist $$(REORDER_DIR_$(1))/6_final.v \
	  --chains $$(REORDER_PASS_$(1)).chains.json $(RELEASE_LOCKUP_ARGS) $$$$models \
	  --out $$(RELEASE_DIR_$(1))/lockup 2>&1 | tee $$(RELEASE_DIR_$(1))/lockup/lockup.log
	touch $$@

# Sign off each branch with the checks that bear on the bars
# Sign-off fails a branch on any check, and still writes its report, which
# the table reads. Only a missing report stops here.
$$(eval $$(call release_signoff,$(1),baseline,baseline))
$$(eval $$(call release_signoff,$(1),reorder,candidate))

# Tabulate the bars
.PHONY: release-$(1)
release-$(1): link-census-$(1) \
  $$(RELEASE_STAMPS_$(1))/baseline-wire-$$(RELEASE_WIRE_KEY_$(1)) \
  $$(RELEASE_STAMPS_$(1))/lockup-$$(RELEASE_LOCKUP_KEY_$(1)) \
  $$(RELEASE_STAMPS_$(1))/signoff-baseline-$$(RELEASE_SIGNOFF_KEY_$(1)_baseline) \
  $$(RELEASE_STAMPS_$(1))/signoff-reorder-$$(RELEASE_SIGNOFF_KEY_$(1)_reorder) \
  reorder-verify-$(1) reorder-timing-$(1) reorder-bench-$(1) reorder-scan-wire-$(1) reorder-picture-$(1)
	@echo "release-$(1): table of the bars"
	cd $(LINK_ROOT) && python3 flow/release_table.py --out $$(RELEASE_DIR_$(1))/table \
	  --baseline-signoff $(LINK_BUILD)/signoff/release-$(1)-baseline \
	  --release-signoff $(LINK_BUILD)/signoff/release-$(1)-reorder \
	  --band $(RELEASE_BAND_$(1)) \
	  --baseline-grt-log $$(BRANCH_DIR_$(1)_baseline)/logs/5_1_grt.log \
	  --release-grt-log $$(REORDER_DIR_$(1))/logs/5_1_grt.log \
	  --baseline-wire $$(RELEASE_DIR_$(1))/baseline_wire/baseline.json \
	  --release-wire $$(REORDER_DIR_$(1))/scan_wire/reorder.json \
	  --verify $$(REORDER_DIR_$(1))/verify/$(CANDIDATE_DESIGN).verify.json \
	  --timing $$(REORDER_DIR_$(1))/timing/$(CANDIDATE_DESIGN).verify.json \
	  --bench $$(REORDER_DIR_$(1))/bench/bench.log \
	  --lockup $$(RELEASE_DIR_$(1))/lockup/$(CANDIDATE_DESIGN).lockup.json \
	  --chains $$(REORDER_PASS_$(1)).chains.json

endef

# Sign off one branch
# $(1) configuration, $(2) branch, $(3) scan insertion
define release_signoff

$$(RELEASE_STAMPS_$(1))/signoff-$(2)-$$(RELEASE_SIGNOFF_KEY_$(1)_$(2)): | \
  $$(BRANCH_STAMPS_$(1)_$(2))/gds-$$(BRANCH_KEY_$(1)_$(2)_gds)
	@echo "release-$(1): sign-off of $(2)"
	mkdir -p $$(RELEASE_STAMPS_$(1))
	rm -f $$(RELEASE_STAMPS_$(1))/signoff-$(2)-*
	cd $(LINK_ROOT) && signoff run $(LINK_SIGNOFF_CONFIG) -j $(RELEASE_CORES) --only $(RELEASE_SIGNOFF_CHECKS) \
	  -D size=$(1) -D branch=$(2) -D scan=$(3) -D build=$(LINK_BUILD_DIR) --out $(LINK_BUILD)/signoff/release-$(1)-$(2) | tail -40; \
	test -s $(LINK_BUILD)/signoff/release-$(1)-$(2)/report.json
	touch $$@

endef

$(foreach config,full reduced,$(eval $(call release_run,$(config))))

endif
