# kupang-scan

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Make build/ before the flow makefiles look at it
# A fresh checkout has no build/, and it is then a plain folder. Where build/
# is a link, the folder it points to is made.
ifeq ($(wildcard $(ROOT)/build/.),)
$(shell if [ -L "$(ROOT)/build" ]; then mkdir -p "$$(readlink -m "$(ROOT)/build")"; \
  else mkdir -p "$(ROOT)/build"; fi)
endif

include $(ROOT)/flow/ci.mk
include $(ROOT)/flow/noise.mk
include $(ROOT)/flow/reorder.mk
include $(ROOT)/flow/release.mk

.DEFAULT_GOAL := test

# CI
# Every part runs, and every target within it (-k), even after a failure, and
# the summary names each part that failed.
.PHONY: test unit faults
test:
	@status=0; failed=""; \
	for part in unit link-ci faults; do \
	  start=$$(date +%s); \
	  echo "test: $$part"; \
	  if $(MAKE) -k --no-print-directory -C $(ROOT) $$part; then \
	    echo "test: $$part passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "test: $$part FAILED after $$(( $$(date +%s) - start )) s"; \
	    status=1; failed="$$failed $$part"; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "test: failed:$$failed"; fi; \
	exit $$status

# Run the unit tests and the developer tests
# Each folder gets its own pytest, because the developer folders hold modules
# of the same name (synthetic.py) that one session would import only once.
# pytest exits with 5 when it collects nothing, and that fails here too.
UNIT_FOLDERS = tests/unit tests/planner_dev tests/tcl_dev tests/checks_dev tests/reorder_dev tests/faults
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
