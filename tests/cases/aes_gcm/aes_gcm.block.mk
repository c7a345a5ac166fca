# AES-GCM engine

# Sources and build folder
override LINK_CASE = tests/cases/aes_gcm
override LINK_NICKNAME = aes_gcm
override LINK_BUILD = $(ROOT)/build/aes_gcm
override LINK_RTL_DIR = $(ROOT)/tests/cases/aes_gcm/rtl
override LINK_SETTINGS = tests/cases/aes_gcm/orfs/common.mk
override LINK_SIGNOFF_CONFIG = signoff/aes_gcm.toml

# The engine has no falling-edge capture
override LINK_CENSUS_REQUIRE = gated

# Scan insertion inputs
override CANDIDATE_DESIGN = aes_gcm_top
override CANDIDATE_SHIFT_SDC = $(ROOT)/tests/cases/aes_gcm/sdc/shift.sdc
override CANDIDATE_FUNC_SDC = $(ROOT)/tests/cases/aes_gcm/sdc/func.sdc
override CANDIDATE_MODELS = $(ROOT)/tests/cases/aes_gcm/tb

# Branch steps
# The block's own flow constraints go into the tree stage's key, and slew is
# repaired once more after timing repair at global routing.
override BRANCH_FILES_cts = $(filter %_cts.tcl,$(BRANCH_HOOKS)) $(ROOT)/flow/branch_post_cts.tcl \
  $(ROOT)/flow/branch_repair.tcl $(ROOT)/tests/cases/aes_gcm/sdc/flow.sdc
override BRANCH_FILES_grt = $(filter %route.tcl %grt.tcl,$(BRANCH_HOOKS)) $(ROOT)/flow/slew_repair.tcl

# Sign-off and release
override NOISE_SIGNOFF_FILES = $(sort $(wildcard $(ROOT)/signoff/aes_gcm*.toml $(ROOT)/signoff/aes_gcm*.json \
  $(ROOT)/tests/cases/aes_gcm/sdc/*.sdc))
override RELEASE_LOCKUP_ARGS = --clock clk=1.46 --clock key_clk=2.92 --reset rst_n=0 --reset key_rst_n=0
override RELEASE_BAND_full = $(ROOT)/runs/aes_gcm/noise/band_full.md
override RELEASE_BAND_reduced = $(ROOT)/runs/aes_gcm/noise/band_reduced.md
