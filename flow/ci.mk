# Reduced link controller for CI

ifndef CI_INCLUDED
CI_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))candidate.mk

# Cores
# CI takes every core of the machine. Where full-size runs share it, give
# CI_CORES=6 on make's command line. Under make test the unit tests and the
# planted faults take a core each beside the flow.
CI_CORES ?= $(shell nproc)
CI_FLOW_CORES ?= $(shell cores=$(CI_CORES); echo $$(( cores > 3 ? cores - 2 : 1 )))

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

# Stitch ahead of the rest, so that the planted faults can start
.PHONY: link-ci-stitch
link-ci-stitch: LINK_CORES_reduced = $(CI_CORES)
link-ci-stitch: BRANCH_CORES_reduced = $(CI_CORES)
link-ci-stitch: candidate-stitch-reduced

# Run the RTL smoke bench, and at full size the test that the reduced size
# cannot reach, on the released RTL and on the drop
link-ci-smoke:
	python3 $(LINK_ROOT)/tests/cases/link/tb/run.py --jobs 4
	python3 $(LINK_ROOT)/tests/cases/link/tb/run.py --full --test reset_copy
	python3 $(LINK_ROOT)/tests/cases/link/tb/run.py --full --drop --test reset_copy

endif
