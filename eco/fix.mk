# LATE CONFIGURATION WORD, FUNCTIONAL ECO
# Each grade's RTL is copied with the loader fix applied, resynthesized with the
# release's synthesis script, and the fix goes into both routed revisions of the
# grade by eco/late_word.tcl. The start databases are the released final
# databases in build/$(PART) and build/$(PART)_eco, built as before. Without
# GRADE the targets serve the 133 MHz part (occ_fix, occ_eco_fix), with GRADE=150
# the grade (occ_150_fix, occ_150_eco_fix).
FIX_BUILD_DIR := build/$(PART)_fix
FIX_ECO_BUILD_DIR := build/$(PART)_eco_fix
FIX_DESIGN := eco/design$(if $(GRADE),_$(GRADE))_fix.json
FIX_PATCHES := $(if $(GRADE),$(GRADE_PATCH) eco/late_word_$(GRADE).patch,eco/late_word.patch)
FIX_RTL_DIR := $(FIX_BUILD_DIR)/rtl
FIX_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FIX_DESIGN)'))['files']))")
FIX_SYNTH := $(FIX_BUILD_DIR)/synth/occ.synth.v
FIX_EDITS := eco/late_word.tcl
FIX_SCRIPTS := flow/eco.tcl flow/macro_pins.tcl $(FIX_EDITS) eco/held_route.tcl $(OPEN_SCRIPTS)

.PHONY: fix-rtl fix-synth fix-route fix-final fix-gds fix-eco-route fix-eco-final fix-eco-gds \
  fix-late-word fix-bench fix-signoff fix-eco-signoff fix-check-start

fix-rtl:
	@BUILD_DIR=$(FIX_BUILD_DIR) $(STAGE) fix_rtl $(FIX_RTL_DIR)/occ.sv $(wildcard rtl/*.sv) $(FIX_PATCHES) eco/fix_rtl.sh -- \
	  eco/fix_rtl.sh $(FIX_RTL_DIR) $(FIX_PATCHES)

fix-synth: fix-rtl
	@BUILD_DIR=$(FIX_BUILD_DIR) $(STAGE) synth $(FIX_SYNTH) $(FIX_RTL_FILES) flow/config.mk flow/synth.sh $(SDC) -- \
	  env BUILD_DIR=$(FIX_BUILD_DIR) RTL_FILES="$(FIX_RTL_FILES)" $(PERIOD_SETTING) REACH=$(REACH) flow/synth.sh

# ROUNDS
# The base's round times against the flow SDC, the ECO revision's against its
# own, each reading the SPEF ahead of the SDC as sign-off does.
fix-route: final fix-synth
	@BUILD_DIR=$(FIX_BUILD_DIR) $(STAGE) fix $(FIX_BUILD_DIR)/fix.odb $(FINAL_DB) $(FIX_SYNTH) $(FIX_SCRIPTS) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(FINAL_DB) ECO_OUTPUT_DB=$(FIX_BUILD_DIR)/fix.odb \
	  ECO_SDC=$(SDC) ECO_EDITS=$(FIX_EDITS) $(ROUTE_OPENROAD) flow/eco.tcl

fix-final: fix-route
	@BUILD_DIR=$(FIX_BUILD_DIR) $(STAGE) final $(FIX_BUILD_DIR)/final/occ.odb $(FIX_BUILD_DIR)/fix.odb flow/final.tcl $(OPEN_SCRIPTS) -- \
	  env $(PERIOD_SETTING) FINAL_INPUT_DB=$(FIX_BUILD_DIR)/fix.odb $(ROUTE_OPENROAD) flow/final.tcl

fix-gds: fix-final
	@BUILD_DIR=$(FIX_BUILD_DIR) $(STAGE) gds $(FIX_BUILD_DIR)/final/occ.gds $(FIX_BUILD_DIR)/final/occ.odb flow/stream.sh -- \
	  env BUILD_DIR=$(FIX_BUILD_DIR) $(PERIOD_SETTING) flow/stream.sh

fix-eco-route: eco-final fix-synth eco-sdc
	@BUILD_DIR=$(FIX_ECO_BUILD_DIR) $(STAGE) fix $(FIX_ECO_BUILD_DIR)/fix.odb $(ECO_FINAL_DB) $(FIX_SYNTH) $(FIX_SCRIPTS) $(ECO_SDC) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(ECO_FINAL_DB) ECO_OUTPUT_DB=$(FIX_ECO_BUILD_DIR)/fix.odb \
	  ECO_SDC=$(ECO_SDC) ECO_EDITS=$(FIX_EDITS) $(ROUTE_OPENROAD) flow/eco.tcl

fix-eco-final: fix-eco-route
	@BUILD_DIR=$(FIX_ECO_BUILD_DIR) $(STAGE) final $(FIX_ECO_BUILD_DIR)/final/occ.odb $(FIX_ECO_BUILD_DIR)/fix.odb flow/final.tcl $(OPEN_SCRIPTS) $(ECO_SDC) -- \
	  env $(PERIOD_SETTING) FINAL_INPUT_DB=$(FIX_ECO_BUILD_DIR)/fix.odb FINAL_SDC=$(ECO_SDC) $(ROUTE_OPENROAD) flow/final.tcl

fix-eco-gds: fix-eco-final
	@BUILD_DIR=$(FIX_ECO_BUILD_DIR) $(STAGE) gds $(FIX_ECO_BUILD_DIR)/final/occ.gds $(FIX_ECO_BUILD_DIR)/final/occ.odb flow/stream.sh -- \
	  env BUILD_DIR=$(FIX_ECO_BUILD_DIR) $(PERIOD_SETTING) flow/stream.sh

# FUNCTION
# The fixed RTL runs late_word and the twelve runs of the bench.
fix-late-word: fix-rtl
	@mkdir -p $(FIX_BUILD_DIR)/late_word; \
	RTL_FILES="$(FIX_RTL_FILES)" BENCH_OUT=$(FIX_BUILD_DIR)/late_word tb/run.sh late_word | tee $(FIX_BUILD_DIR)/late_word/run.txt; \
	grep -q " BENCH PASS " $(FIX_BUILD_DIR)/late_word/run.txt

# START NETLISTS
# The start databases must be the released ones: their final netlists are
# compared with the checksums in runs/release-netlists.md5.
fix-check-start: final eco-final
	@grep " build/$(PART)/final/occ.v\| build/$(PART)_eco/final/occ.v" runs/release-netlists.md5 | md5sum -c -

# GRADE TARGETS
FIX_TARGETS := fix-rtl fix-synth fix-route fix-final fix-gds fix-eco-route fix-eco-final fix-eco-gds \
  fix-late-word fix-signoff fix-eco-signoff fix-check-start
.PHONY: $(addprefix grade-,$(FIX_TARGETS))
$(addprefix grade-,$(FIX_TARGETS)): grade-%: grade-rtl
	@$(MAKE) --no-print-directory $* GRADE=150
