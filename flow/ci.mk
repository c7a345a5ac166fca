# Reduced link controller for CI

ifndef CI_INCLUDED
CI_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))candidate.mk

# CI shares the machine with full-size runs, so it keeps to six cores.
CI_CORES ?= 6

.PHONY: link-ci link-ci-smoke
link-ci: LINK_CORES_reduced = $(CI_CORES)
link-ci: BRANCH_CORES_reduced = $(CI_CORES)
link-ci: candidate-verify-reduced candidate-bench-reduced link-ci-smoke
	@echo "link-ci: stitch, routing, verify, shift bench and smoke bench passed"
	@cat $(CANDIDATE_DIR_reduced)/stage_times.txt

# Run the RTL smoke bench
link-ci-smoke:
	python3 $(LINK_ROOT)/tests/cases/link/tb/run.py --jobs 4

endif
