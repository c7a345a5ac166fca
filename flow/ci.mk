# Reduced link controller for CI

ifndef CI_INCLUDED
CI_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))candidate.mk

# CI shares the machine with full-size runs, so it keeps to six cores.
CI_CORES ?= 6

# Both passes run: the stitch, then the reorder in the tree stage. The reorder
# branch takes the candidate's stitch, which the planted faults also read.
.PHONY: link-ci link-ci-smoke
link-ci: LINK_CORES_reduced = $(CI_CORES)
link-ci: BRANCH_CORES_reduced = $(CI_CORES)
link-ci: candidate-stitch-reduced reorder-verify-reduced reorder-timing-reduced reorder-bench-reduced \
  link-ci-smoke
	@echo "link-ci: stitch, reorder, routing, verify, shift timing, shift bench and smoke bench passed"
	@cat $(LINK_BUILD)/link-reduced/reorder/stage_times.txt

# Run the RTL smoke bench
link-ci-smoke:
	python3 $(LINK_ROOT)/tests/cases/link/tb/run.py --jobs 4

endif
