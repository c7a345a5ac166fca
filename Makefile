# kupang-scan

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Make build/ before the flow makefiles look at it
# A fresh checkout has no build/, and it is then a plain folder. Where build/
# is a link, the folder it points to is made.
ifeq ($(wildcard $(ROOT)/build/.),)
$(shell if [ -L "$(ROOT)/build" ]; then mkdir -p "$$(readlink -m "$(ROOT)/build")"; \
  else mkdir -p "$(ROOT)/build"; fi)
endif

# Test block
# The link controller is the default. BLOCK=NAME reads tests/cases/*/NAME.block.mk
# first, which points the flow at that block's files and build folder.
BLOCK ?= link
ifneq ($(BLOCK),link)
BLOCK_FILE := $(wildcard $(ROOT)/tests/cases/*/$(BLOCK).block.mk)
ifneq ($(words $(BLOCK_FILE)),1)
$(error BLOCK=$(BLOCK): no single tests/cases/*/$(BLOCK).block.mk)
endif
include $(BLOCK_FILE)
endif

include $(ROOT)/flow/ci.mk
include $(ROOT)/flow/noise.mk
include $(ROOT)/flow/reorder.mk
include $(ROOT)/flow/release.mk

.DEFAULT_GOAL := test

# CI
# The unit tests and the planted faults run beside the flow of link-ci. The
# flow starts with the candidate's stitch, which the planted faults read. The
# faults also wait for tests/unit, because their copies of the tree share its
# scratch folder (build/unit) through the build link. Every part runs even
# after a failure, each line carries its part's name, and the last lines name
# each part that failed.
CI_STATUS = $(ROOT)/build/ci
UNIT_DEV_FOLDERS = tests/planner_dev tests/tcl_dev tests/checks_dev tests/reorder_dev tests/faults tests/aes_dev
.PHONY: test unit faults
test: private SHELL := /bin/bash
test:
	@cd $(ROOT) && rm -rf $(CI_STATUS) && mkdir -p $(CI_STATUS); \
	step() { \
	  part=$$1; shift; start=$$(date +%s); \
	  $(MAKE) -k --no-print-directory -C $(ROOT) "$$@" 2>&1 | sed -u "s/^/[$$part] /"; \
	  echo "$$start $$(date +%s) $${PIPESTATUS[0]}" >> $(CI_STATUS)/$$part.steps; \
	}; \
	echo "test: $(CI_CORES) cores, $(CI_FLOW_CORES) for the flow; load average$$(uptime | sed 's/.*average//')"; \
	step unit unit UNIT_FOLDERS=tests/unit & unit_folder=$$!; \
	step link-ci link-ci-stitch CI_CORES=$(CI_FLOW_CORES); \
	step link-ci link-ci CI_CORES=$(CI_FLOW_CORES) & flow=$$!; \
	wait $$unit_folder; \
	step unit unit UNIT_FOLDERS="$(UNIT_DEV_FOLDERS)" & developer=$$!; \
	step faults faults & faults=$$!; \
	wait $$flow $$developer $$faults; \
	status=0; failed=""; \
	for part in unit link-ci faults; do \
	  read first last code <<< "$$(awk 'NR == 1 { first = $$1 } { last = $$2; if ($$3 != 0) code = 1 } \
	    END { print first + 0, last + 0, code + 0 }' $(CI_STATUS)/$$part.steps 2>/dev/null)"; \
	  if [ -s $(CI_STATUS)/$$part.steps ] && [ "$$code" = 0 ]; then \
	    echo "test: $$part passed in $$(( last - first )) s"; \
	  else \
	    echo "test: $$part FAILED after $$(( last - first )) s"; \
	    status=1; failed="$$failed $$part"; \
	  fi; \
	done; \
	echo "test: load average$$(uptime | sed 's/.*average//')"; \
	if [ $$status -ne 0 ]; then echo "test: failed:$$failed"; fi; \
	exit $$status

# Run the unit tests and the developer tests
# Each folder gets its own pytest, because the developer folders hold modules
# of the same name (synthetic.py) that one session would import only once.
# pytest exits with 5 when it collects nothing, and that fails here too.
UNIT_FOLDERS = tests/unit $(UNIT_DEV_FOLDERS)
unit:
	@cd $(ROOT) && status=0; for folder in $(UNIT_FOLDERS); do \
	  echo "unit: $$folder"; python3 -m pytest -v $$folder || status=1; \
	done; exit $$status

# Print every stage key
# Two checkouts of one commit print the same keys, wherever they lie.
.PHONY: stage-keys
stage-keys:
	@$(foreach var,$(sort $(foreach name,$(.VARIABLES),$(if $(findstring _KEY_,$(name)),$(name)))), \
	  echo '$(var) $($(var))';)

# Run the planted faults
faults:
	@test -f $(ROOT)/tests/faults/table.toml || { \
	  echo "faults: tests/faults/table.toml is missing, so no fault has been drawn or run"; \
	  exit 1; }
	cd $(ROOT) && python3 tests/faults/plant.py run

# Full-size runs
.PHONY: link-full link-noise link-signoff-full model
link-full: link-census-full baseline-full candidate-full reorder-full link-signoff-full
link-noise: noise-full

# Sign off the full-size branches
# Each run gets its own folder, since a run empties its folder first.
LINK_SIGNOFF_CORES ?= 6
link-signoff-full: branch-baseline-full branch-candidate-full branch-reorder-full
	cd $(ROOT) && for branch in baseline candidate reorder; do \
	  scan=$$( [ $$branch = baseline ] && echo baseline || echo candidate ); \
	  signoff run signoff/link.toml -j $(LINK_SIGNOFF_CORES) -D size=full -D branch=$$branch \
	    -D scan=$$scan --out build/signoff/link-full-$$branch || exit 1; done

# Model-check the replay rules
model:
	cd $(ROOT) && model/run.sh
