# Baseline branch: the stock flow's own scan insertion

ifndef BASELINE_INCLUDED
BASELINE_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))branch.mk

BASELINE_FILES = $(LINK_ROOT)/flow/baseline.mk $(LINK_ROOT)/flow/baseline_dft.tcl \
  $(LINK_ROOT)/flow/baseline_scan.py $(LINK_ROOT)/flow/lib_testcell.py

# Liberty read for the insertion, scan flops patched
BASELINE_LIB_FILES ?= SLOW_LIB_FILES

# ASAP7's clock gate and its test enable
BASELINE_GATE_CELLS = ICG*
BASELINE_GATE_TEST_PIN = SE

# Define a baseline edit and its branch
# $(1) configuration, $(2) branch name, $(3) rotation of the chains among the
# scan ports, $(4) extra ORFS variables
define baseline_branch

BASELINE_KEY_$(1)_$(2) := $$(call link_hash,$(BASELINE_FILES) $$(LINK_SCAN_$(1)),$$(LINK_PLACE_KEY_$(1)) $(LINK_TOOLS) rotate $(3))

$$(eval $$(call branch_steps,$(1),$(2),$$(BASELINE_KEY_$(1)_$(2)),$(4)))

$$(BRANCH_STAMPS_$(1)_$(2))/edit-$$(BASELINE_KEY_$(1)_$(2)): | $$(LINK_STAMPS_$(1))/start-$$(LINK_PLACE_KEY_$(1))
	@echo "branch-$(2)-$(1): scan insertion, key $$(BASELINE_KEY_$(1)_$(2))"
	rm -rf $$(BRANCH_STAMPS_$(1)_$(2)) $$(BRANCH_DIR_$(1)_$(2))/edit $$(BRANCH_DIR_$(1)_$(2))/stage_times.txt
	mkdir -p $$(BRANCH_STAMPS_$(1)_$(2)) $$(BRANCH_DIR_$(1)_$(2))/edit
	libs=$$$$($$(BRANCH_ORFS_$(1)_$(2)) print-$(BASELINE_LIB_FILES) | sed -n 's/^$(BASELINE_LIB_FILES): //p'); \
	python3 $(LINK_ROOT)/flow/lib_testcell.py --out $$(BRANCH_DIR_$(1)_$(2))/edit/lib \
	  --list $$(BRANCH_DIR_$(1)_$(2))/edit/libs.txt $$$$libs
	start=$$$$(date +%s); \
	settings=$$$$(python3 $(LINK_ROOT)/flow/baseline_scan.py env $$(LINK_SCAN_$(1))) && \
	eval "$$$$settings" && \
	BASELINE_LIBS="$$$$(cat $$(BRANCH_DIR_$(1)_$(2))/edit/libs.txt)" \
	BASELINE_START_ODB=$$(LINK_DIR_$(1))/start/start.odb \
	BASELINE_START_SDC=$$(LINK_DIR_$(1))/start/start.sdc \
	BASELINE_OUT=$$(BRANCH_DIR_$(1)_$(2))/edit BASELINE_ROTATE=$(3) \
	BASELINE_GATE_CELLS='$(BASELINE_GATE_CELLS)' BASELINE_GATE_TEST_PIN=$(BASELINE_GATE_TEST_PIN) \
	openroad -exit -no_splash -threads $$(BRANCH_CORES_$(1)) $(LINK_ROOT)/flow/baseline_dft.tcl \
	  > $$(BRANCH_DIR_$(1)_$(2))/edit/baseline_dft.log 2>&1; \
	status=$$$$?; \
	grep '^baseline_dft\|ERROR\|^Error' $$(BRANCH_DIR_$(1)_$(2))/edit/baseline_dft.log; \
	test $$$$status = 0 && \
	echo "edit $$$$(( $$$$(date +%s) - start )) s" >> $$(BRANCH_DIR_$(1)_$(2))/stage_times.txt
	python3 $(LINK_ROOT)/flow/baseline_scan.py chains $$(LINK_SCAN_$(1)) \
	  --trace $$(BRANCH_DIR_$(1)_$(2))/edit/chains.tsv --out $$(BRANCH_DIR_$(1)_$(2))/edit/chains.json \
	  --layout $$(BRANCH_DIR_$(1)_$(2))/edit/layout.tsv --picture $$(BRANCH_DIR_$(1)_$(2))/edit/chains.png \
	  > $$(BRANCH_DIR_$(1)_$(2))/edit/chains.md
	cat $$(BRANCH_DIR_$(1)_$(2))/edit/chains.md
	touch $$@

endef

$(foreach config,full reduced,$(eval $(call baseline_branch,$(config),baseline,0,)))

.PHONY: baseline-full baseline-reduced baseline-selftest
baseline-full: branch-baseline-full
baseline-reduced: branch-baseline-reduced

baseline-selftest:
	$(LINK_ROOT)/flow/baseline_selftest.sh $(LINK_BUILD)/branch-selftest

endif
