# Rerun noise of the baseline

ifndef NOISE_INCLUDED
NOISE_INCLUDED := yes

include $(dir $(lastword $(MAKEFILE_LIST)))baseline.mk

# Each rerun rotates the stock chains by its number among the scan ports and
# gives the detailed router its own seed. The rotation changes the scan nets,
# so repair, the tree, timing repair and routing all see a different design.
NOISE_RERUNS = 1 2 3
NOISE_BRANCHES = baseline $(addprefix noise-,$(NOISE_RERUNS))

# Sign-off checks that give the functional figures
NOISE_SIGNOFF_CHECKS ?= slack,placement,routing
NOISE_SIGNOFF_FILES ?= $(sort $(wildcard $(LINK_ROOT)/signoff/link*.toml $(LINK_ROOT)/signoff/link*.json \
  $(LINK_ROOT)/tests/cases/link/sdc/*.sdc))

$(foreach config,full reduced,$(foreach rerun,$(NOISE_RERUNS),\
  $(eval $(call baseline_branch,$(config),noise-$(rerun),$(rerun),OR_SEED=$(rerun)))))

# Sign off one branch of the band
# $(1) configuration, $(2) branch
define noise_signoff

NOISE_SIGNOFF_KEY_$(1)_$(2) := $$(call link_hash,$(LINK_ROOT)/flow/noise.mk $(NOISE_SIGNOFF_FILES),$$(BRANCH_KEY_$(1)_$(2)_gds) $(NOISE_SIGNOFF_CHECKS))

$$(BRANCH_STAMPS_$(1)_$(2))/signoff-$$(NOISE_SIGNOFF_KEY_$(1)_$(2)): | $$(BRANCH_STAMPS_$(1)_$(2))/gds-$$(BRANCH_KEY_$(1)_$(2)_gds)
	@echo "noise-$(1): sign-off of $(2), $(NOISE_SIGNOFF_CHECKS)"
	rm -f $$(BRANCH_STAMPS_$(1)_$(2))/signoff-*
	cd $(LINK_ROOT) && signoff run $(LINK_SIGNOFF_CONFIG) -j $$(BRANCH_CORES_$(1)) --only $(NOISE_SIGNOFF_CHECKS) \
	  -D size=$(1) -D branch=$(2) -D scan=baseline -D build=$(LINK_BUILD_DIR) \
	  --out $(LINK_BUILD)/signoff/link-$(1)-$(2) | tail -3; \
	test -s $(LINK_BUILD)/signoff/link-$(1)-$(2)/report.json
	touch $$@

endef

# Tabulate the band
# Sign-off fails the shift checks on the stock chains, yet still writes every
# figure, so only a missing report stops the band.
define noise_band

$(foreach branch,$(NOISE_BRANCHES),$$(eval $$(call noise_signoff,$(1),$(branch))))

.PHONY: noise-$(1)
noise-$(1): $(foreach branch,$(NOISE_BRANCHES),$$(BRANCH_STAMPS_$(1)_$(branch))/signoff-$$(NOISE_SIGNOFF_KEY_$(1)_$(branch)))
	python3 $(LINK_ROOT)/flow/noise_band.py --out $(LINK_BUILD)/link-$(1)/noise \
	  --signoff '$(LINK_BUILD)/signoff/link-$(1)-{branch}/report.json' \
	  $(foreach branch,$(NOISE_BRANCHES),$(LINK_BUILD)/link-$(1)/$(branch))

endef

$(foreach config,full reduced,$(eval $(call noise_band,$(config))))

endif
