# Reduced link controller for CI

ifndef CI_INCLUDED
CI_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))candidate.mk

# CI shares the machine with full-size runs, so it keeps to six cores.
CI_CORES ?= 6

# Both passes run: the stitch, then the reorder in the tree stage. The reorder
# branch takes the candidate's stitch, which the planted faults also read.
.PHONY: link-ci link-ci-smoke link-ci-sdc
link-ci: LINK_CORES_reduced = $(CI_CORES)
link-ci: BRANCH_CORES_reduced = $(CI_CORES)
link-ci: candidate-stitch-reduced reorder-verify-reduced reorder-timing-reduced reorder-bench-reduced \
  link-ci-smoke link-ci-sdc
	@echo "link-ci: stitch, reorder, routing, verify, shift timing, shift bench, smoke bench and shift SDC bounds passed"
	@cat $(LINK_BUILD)/link-reduced/reorder/stage_times.txt

# Time the shift SDC's bounds on the reduced stitch
link-ci-sdc: candidate-stitch-reduced
	cd $(LINK_ROOT) && python3 -m pytest -v -p no:cacheprovider tests/link_dev

# Run the RTL smoke bench
link-ci-smoke:
	python3 $(LINK_ROOT)/tests/cases/link/tb/run.py --jobs 4

endif
