# Rerun noise of the baseline

ifndef NOISE_INCLUDED
NOISE_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))baseline.mk

# Each rerun rotates the stock chains by its number among the scan ports and
# gives the detailed router its own seed. The rotation changes the scan nets,
# so repair, the tree, timing repair and routing all see a different design.
NOISE_RERUNS = 1 2 3
NOISE_SIGNOFF ?=

$(foreach config,full reduced,$(foreach rerun,$(NOISE_RERUNS),\
  $(eval $(call baseline_branch,$(config),noise-$(rerun),$(rerun),OR_SEED=$(rerun)))))

define noise_band

.PHONY: noise-$(1)
noise-$(1): branch-baseline-$(1) $(foreach rerun,$(NOISE_RERUNS),branch-noise-$(rerun)-$(1))
	python3 $(LINK_ROOT)/flow/noise_band.py --out $(LINK_BUILD)/link-$(1)/noise \
	  $(if $(NOISE_SIGNOFF),--signoff '$(NOISE_SIGNOFF)') \
	  $(LINK_BUILD)/link-$(1)/baseline $(foreach rerun,$(NOISE_RERUNS),$(LINK_BUILD)/link-$(1)/noise-$(rerun))

endef

$(foreach config,full reduced,$(eval $(call noise_band,$(config))))

endif
