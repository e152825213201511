# RELOAD AFTER A WAIT, METAL-ONLY FIX
# The loader's reload at a frame start also needs more than 16 idle cycles in a
# row (eco/reload.patch, eco/reload_150.patch, on top of the late word patch).
# Each grade's RTL is copied with both patches and synthesized for reference, and
# the fix goes into both spare layouts of the grade by the metal-only procedure
# with the grade's change file. Without GRADE the targets serve the 133 MHz part
# (occ_reload, occ_eco_reload), with GRADE=150 the grade (occ_150_reload,
# occ_150_eco_reload).
RELOAD_BUILD_DIR := build/$(PART)_reload
RELOAD_ECO_BUILD_DIR := build/$(PART)_eco_reload
RELOAD_DESIGN := eco/design$(if $(GRADE),_$(GRADE))_reload.json
RELOAD_PATCHES := $(FIX_PATCHES) eco/reload$(if $(GRADE),_$(GRADE)).patch
RELOAD_RTL_DIR := $(RELOAD_BUILD_DIR)/rtl
RELOAD_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(RELOAD_DESIGN)'))['files']))")
RELOAD_SYNTH := $(RELOAD_BUILD_DIR)/synth/occ.synth.v

.PHONY: reload-rtl reload-synth

reload-rtl:
	@BUILD_DIR=$(RELOAD_BUILD_DIR) $(STAGE) reload_rtl $(RELOAD_RTL_DIR)/occ.sv $(wildcard rtl/*.sv) $(RELOAD_PATCHES) eco/fix_rtl.sh -- \
	  eco/fix_rtl.sh $(RELOAD_RTL_DIR) $(RELOAD_PATCHES)

reload-synth: reload-rtl
	@BUILD_DIR=$(RELOAD_BUILD_DIR) $(STAGE) synth $(RELOAD_SYNTH) $(RELOAD_RTL_FILES) flow/config.mk flow/synth.sh $(SDC) -- \
	  env BUILD_DIR=$(RELOAD_BUILD_DIR) RTL_FILES="$(RELOAD_RTL_FILES)" $(PERIOD_SETTING) REACH=$(REACH) flow/synth.sh

# GRADE TARGETS
RELOAD_TARGETS := reload-rtl reload-synth
.PHONY: $(addprefix grade-,$(RELOAD_TARGETS))
$(addprefix grade-,$(RELOAD_TARGETS)): grade-%: grade-rtl
	@$(MAKE) --no-print-directory $* GRADE=150
