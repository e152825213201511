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

# FUNCTION
# frames_no_pause on the present RTL and on the mended one. The target passes
# only while the present RTL flags exactly frame 1 positions 1 to 8 with the
# underrun word and fails nothing else, and the mended RTL passes.
NO_PAUSE_RUN ?= frames_no_pause
NO_PAUSE_OUT := $(RELOAD_BUILD_DIR)/no_pause
.PHONY: reload-no-pause reload-sweep reload-reach-runs reload-picture reload-function
reload-no-pause: fix-rtl reload-rtl
	@status=0; mkdir -p $(NO_PAUSE_OUT); \
	RTL_FILES="$(FIX_RTL_FILES)" BENCH_OUT=$(NO_PAUSE_OUT)/present tb/run.sh $(NO_PAUSE_RUN) | tee $(NO_PAUSE_OUT)/present.txt; \
	log=$(NO_PAUSE_OUT)/present/logs/test.$(NO_PAUSE_RUN).log; \
	flagged=$$(sed -n 's/^  request [0-9]* at cycle [0-9]* (frame 1 position \([0-9]*\), must not flag): expected [0-9a-f]*, got c00000000001$$/\1/p' $$log | paste -sd ' '); \
	if grep -q " BENCH PASS " $(NO_PAUSE_OUT)/present.txt; then \
	  echo "FAIL no pause: $(NO_PAUSE_RUN) passes on $(FIX_RTL_DIR)"; status=1; \
	elif grep -qx "underrun zone must not flag: [0-9]* results, 8 flagged" $$log && grep -qx "first 8 of 8 failures:" $$log && \
	     [ "$$flagged" = "1 2 3 4 5 6 7 8" ]; then \
	  echo "no pause: $(FIX_RTL_DIR) flags exactly frame 1 positions 1 to 8"; \
	else \
	  echo "FAIL no pause: $(FIX_RTL_DIR) fails otherwise (flagged positions: $${flagged:-none}), see $$log"; status=1; \
	fi; \
	RTL_FILES="$(RELOAD_RTL_FILES)" BENCH_OUT=$(NO_PAUSE_OUT)/mended tb/run.sh $(NO_PAUSE_RUN) | tee $(NO_PAUSE_OUT)/mended.txt; \
	grep -q " BENCH PASS " $(NO_PAUSE_OUT)/mended.txt || { echo "FAIL no pause: $(NO_PAUSE_RUN) fails on $(RELOAD_RTL_DIR)"; status=1; }; \
	[ $$status -eq 0 ] && echo "PASS no pause: $(NO_PAUSE_RUN) fails as filed on $(FIX_RTL_DIR) and passes on $(RELOAD_RTL_DIR)"; \
	exit $$status

# The late word sweep and size variants at REACH 8 and 12, the twelve runs at
# REACH 8 and 12 (and 16 for the grade), and the five-frame picture on the
# mended RTL.
reload-sweep: reload-rtl
	@status=0; \
	for reach in 8 12; do \
	  scripts/late_word_sweep.sh $(RELOAD_RTL_DIR) $$reach $(RELOAD_BUILD_DIR)/late_word_sweep_$$reach | tail -n 4 || status=1; \
	done; \
	exit $$status

reload-reach-runs: reload-rtl
	@status=0; \
	for reach in $(FIX_REACHES); do \
	  scripts/reach_runs.sh $(RELOAD_RTL_DIR) $$reach $(RELOAD_BUILD_DIR)/reach_runs_$$reach | tail -n 3 || status=1; \
	done; \
	exit $$status

reload-picture: reload-rtl
	@$(MAKE) --no-print-directory picture RTL_FILES="$(RELOAD_RTL_FILES)" PICTURE_OUT="--out build/picture/$(PART)_reload_frames$(PICTURE_FRAMES)"

reload-function: reload-rtl reload-synth
	signoff run signoff/$(PART)_reload.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/$(PART)_reload_function

# GRADE TARGETS
RELOAD_TARGETS := reload-rtl reload-synth reload-no-pause reload-sweep reload-reach-runs reload-picture reload-function
.PHONY: $(addprefix grade-,$(RELOAD_TARGETS))
$(addprefix grade-,$(RELOAD_TARGETS)): grade-%: grade-rtl
	@$(MAKE) --no-print-directory $* GRADE=150
