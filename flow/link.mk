# Link block start databases

LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LINK_BUILD ?= $(LINK_ROOT)/build
override LINK_BUILD := $(abspath $(LINK_BUILD))
LINK_BUILD_DIR = $(patsubst $(LINK_ROOT)/%,%,$(LINK_BUILD))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Registers without a scan twin are kept out of synthesis here. The platform
# overwrites DONT_USE_CELLS, so it must be given on make's command line.
LINK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

LINK_CORES_full ?= 12
LINK_CORES_reduced ?= 8

LINK_ORFS_ARGS = \
  FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS="$(LINK_DONT_USE)"

# Stage keys
# Each key hashes the content of a stage's own inputs and the key of the stage
# before it, so a stamp named after the key exists only for what was built.
# Paths inside the checkout are hashed relative to its root, so that another
# checkout of the same commit computes the same keys and reuses the stages.
LINK_TOOLS := $(shell { openroad -version; yosys -V; } 2>&1 | tr '\n' ' ')
link_hash = $(strip $(foreach file,$(1),$(if $(wildcard $(file) $(LINK_ROOT)/$(file)),,\
  $(error stage input $(file) is missing))))$(shell cd $(LINK_ROOT) && { echo '$(subst $(LINK_ROOT)/,,$(2))'; \
  sha256sum $(1) | sed 's|$(LINK_ROOT)/||'; } | sha256sum | cut -c1-16)

# Test block
# Another block's file (BLOCK=NAME on make's command line) sets these before
# this file is read, and keeps its build folder apart.
LINK_CASE ?= tests/cases/link
LINK_NICKNAME ?= link
LINK_FLOW_SDC ?= $(LINK_CASE)/sdc/flow.sdc
LINK_SIGNOFF_CONFIG ?= signoff/link.toml

LINK_RTL_DIR ?= $(LINK_ROOT)/$(LINK_CASE)/rtl
override LINK_RTL_DIR := $(abspath $(LINK_RTL_DIR))
LINK_RTL = $(sort $(wildcard $(LINK_RTL_DIR)/*.sv $(LINK_RTL_DIR)/*.v))
LINK_SETTINGS ?= $(LINK_CASE)/orfs/common.mk
LINK_SYNTH_SCRIPTS = flow/synth.tcl
LINK_FLOORPLAN_INPUTS = $(LINK_FLOW_SDC) flow/common_dont_touch.tcl \
  flow/common_macros.tcl
LINK_CENSUS_SCRIPTS = flow/start_census.tcl
LINK_CENSUS_REQUIRE ?= falling gated

define link_config

LINK_DIR_$(1) = $(LINK_BUILD)/link-$(1)
LINK_STAMPS_$(1) = $$(LINK_DIR_$(1))/stamps
LINK_RESULTS_$(1) = $$(LINK_DIR_$(1))/orfs/results/asap7/$(LINK_NICKNAME)_$(1)/base
LINK_CONFIG_FILE_$(1) ?= config_$(1).mk
LINK_CONFIG_$(1) = $(LINK_ROOT)/$(LINK_CASE)/orfs/$$(LINK_CONFIG_FILE_$(1))
LINK_SCAN_$(1) ?= $(LINK_ROOT)/$(LINK_CASE)/scan_$(1).toml
LINK_PARAMS_$(1) ?= $(if $(filter reduced,$(1)),$(LINK_ROOT)/$(LINK_CASE)/reduced.params)

# ORFS runs each list of goals in order, so its make gets -j1 even under a
# parallel make: floorplan reads what synthesis writes.
LINK_ORFS_$(1) = mkdir -p $$(LINK_DIR_$(1)) && cd $$(LINK_DIR_$(1)) && $(MAKE) -j1 --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(LINK_CONFIG_$(1)) \
  WORK_HOME=$$(LINK_DIR_$(1))/orfs NUM_CORES=$$(LINK_CORES_$(1)) \
  LINK_ROOT=$(LINK_ROOT) LINK_RTL_DIR=$(LINK_RTL_DIR) LINK_SCAN_CONFIG=$$(LINK_SCAN_$(1)) \
  LINK_PARAMS=$$(LINK_PARAMS_$(1)) $(LINK_ORFS_ARGS)

LINK_SYNTH_KEY_$(1) := $$(call link_hash,$(LINK_RTL) $(LINK_SETTINGS) \
  $(LINK_CASE)/orfs/$$(LINK_CONFIG_FILE_$(1)) $(LINK_SYNTH_SCRIPTS) \
  $$(LINK_PARAMS_$(1)),$(LINK_TOOLS) $(LINK_DONT_USE) $(LINK_RTL_DIR))
LINK_FLOORPLAN_KEY_$(1) := $$(call link_hash,$(LINK_FLOORPLAN_INPUTS) \
  $$(LINK_SCAN_$(1)),$$(LINK_SYNTH_KEY_$(1)))
LINK_PLACE_KEY_$(1) := $$(LINK_FLOORPLAN_KEY_$(1))
LINK_CENSUS_KEY_$(1) := $$(call link_hash,$(LINK_CENSUS_SCRIPTS),$$(LINK_PLACE_KEY_$(1)) $(LINK_CENSUS_REQUIRE))

.PHONY: link-start-$(1) link-census-$(1) link-orfs-$(1) link-selftest-$(1)
link-start-$(1): $$(LINK_STAMPS_$(1))/start-$$(LINK_PLACE_KEY_$(1))
link-census-$(1): $$(LINK_STAMPS_$(1))/census-$$(LINK_CENSUS_KEY_$(1))

# Run an ORFS target in this configuration's work area
link-orfs-$(1):
	$$(LINK_ORFS_$(1)) $$(ORFS_TARGET)

# Synthesize
$$(LINK_STAMPS_$(1))/synth-$$(LINK_SYNTH_KEY_$(1)):
	@echo "link-$(1): synthesis, key $$(LINK_SYNTH_KEY_$(1))"
	mkdir -p $$(LINK_STAMPS_$(1))
	rm -f $$(LINK_STAMPS_$(1))/*
	rm -rf $$(LINK_DIR_$(1))/orfs $$(LINK_DIR_$(1))/start
	start=$$$$(date +%s); \
	$$(LINK_ORFS_$(1)) do-yosys && \
	echo "synth $$$$(( $$$$(date +%s) - start )) s" >> $$(LINK_DIR_$(1))/stage_times.txt
	touch $$@

# Load the netlist and floorplan
$$(LINK_STAMPS_$(1))/floorplan-$$(LINK_FLOORPLAN_KEY_$(1)): | $$(LINK_STAMPS_$(1))/synth-$$(LINK_SYNTH_KEY_$(1))
	@echo "link-$(1): floorplan, key $$(LINK_FLOORPLAN_KEY_$(1))"
	rm -f $$(LINK_STAMPS_$(1))/floorplan-* $$(LINK_STAMPS_$(1))/place-* \
	  $$(LINK_STAMPS_$(1))/start-* $$(LINK_STAMPS_$(1))/census-*
	cp $(LINK_ROOT)/$(LINK_FLOW_SDC) $$(LINK_RESULTS_$(1))/1_2_yosys.sdc
	start=$$$$(date +%s); \
	$$(LINK_ORFS_$(1)) do-1_synth do-floorplan && \
	echo "floorplan $$$$(( $$$$(date +%s) - start )) s" >> $$(LINK_DIR_$(1))/stage_times.txt
	touch $$@

# Place
$$(LINK_STAMPS_$(1))/place-$$(LINK_PLACE_KEY_$(1)): | $$(LINK_STAMPS_$(1))/floorplan-$$(LINK_FLOORPLAN_KEY_$(1))
	@echo "link-$(1): placement, key $$(LINK_PLACE_KEY_$(1))"
	rm -f $$(LINK_STAMPS_$(1))/place-* $$(LINK_STAMPS_$(1))/start-* \
	  $$(LINK_STAMPS_$(1))/census-*
	start=$$$$(date +%s); \
	$$(LINK_ORFS_$(1)) do-place && \
	echo "place $$$$(( $$$$(date +%s) - start )) s" >> $$(LINK_DIR_$(1))/stage_times.txt
	touch $$@

# Collect the start database
$$(LINK_STAMPS_$(1))/start-$$(LINK_PLACE_KEY_$(1)): | $$(LINK_STAMPS_$(1))/place-$$(LINK_PLACE_KEY_$(1))
	rm -f $$(LINK_STAMPS_$(1))/start-* $$(LINK_STAMPS_$(1))/census-*
	mkdir -p $$(LINK_DIR_$(1))/start
	cp $$(LINK_RESULTS_$(1))/3_place.odb $$(LINK_DIR_$(1))/start/start.odb
	cp $$(LINK_RESULTS_$(1))/3_place.sdc $$(LINK_DIR_$(1))/start/start.sdc
	cp $$(LINK_RESULTS_$(1))/1_2_yosys.v $$(LINK_DIR_$(1))/start/synth.v
	echo $$(LINK_PLACE_KEY_$(1)) > $$(LINK_DIR_$(1))/start/key.txt
	@echo "link-$(1): start database in $$(LINK_DIR_$(1))/start/start.odb"
	touch $$@

# Count the registers of the start database
$$(LINK_STAMPS_$(1))/census-$$(LINK_CENSUS_KEY_$(1)): | $$(LINK_STAMPS_$(1))/start-$$(LINK_PLACE_KEY_$(1))
	rm -f $$(LINK_STAMPS_$(1))/census-*
	LINK_CENSUS_ODB=$$(LINK_DIR_$(1))/start/start.odb LINK_SCAN_CONFIG=$$(LINK_SCAN_$(1)) \
	  LINK_CENSUS_REQUIRE="$(LINK_CENSUS_REQUIRE)" \
	  openroad -exit -no_splash -threads 1 $(LINK_ROOT)/flow/start_census.tcl \
	  > $$(LINK_DIR_$(1))/start/census.txt
	cat $$(LINK_DIR_$(1))/start/census.txt
	touch $$@

# Check that the flow's own checks fail on bad input
link-selftest-$(1): $$(LINK_STAMPS_$(1))/start-$$(LINK_PLACE_KEY_$(1))
	$$(LINK_ORFS_$(1)) LINK_START_ODB=$$(LINK_DIR_$(1))/start/start.odb \
	  RUN_SCRIPT=$(LINK_ROOT)/flow/start_selftest.tcl RUN_LOG_NAME_STEM=start_selftest run
	printf '[[segment]]\nname = "missing"\ncells = ["u_no_such_block.q_reg[0]"]\n' \
	  > $$(LINK_DIR_$(1))/start/selftest_census.toml
	if LINK_CENSUS_ODB=$$(LINK_DIR_$(1))/start/start.odb \
	  LINK_SCAN_CONFIG=$$(LINK_DIR_$(1))/start/selftest_census.toml \
	  openroad -exit -no_splash -threads 1 $(LINK_ROOT)/flow/start_census.tcl \
	  > $$(LINK_DIR_$(1))/start/selftest_census.txt; then \
	  echo "SELFTEST FAIL: the census passed a segment register that does not exist"; exit 1; \
	else \
	  grep "CENSUS FAIL" $$(LINK_DIR_$(1))/start/selftest_census.txt; \
	  echo "ok: the census fails on a missing segment register"; \
	fi

endef

$(foreach config,full reduced,$(eval $(call link_config,$(config))))

.PHONY: link-start
link-start: link-start-full link-start-reduced
