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
FIX_ANTENNA_EDITS := eco/late_word_antenna.tcl
FIX_CORES ?= 6
FIX_OPENROAD := openroad -no_init -threads $(FIX_CORES) -exit
FIX_SCRIPTS := flow/eco.tcl flow/macro_pins.tcl $(FIX_EDITS) eco/held_route.tcl $(OPEN_SCRIPTS)

.PHONY: fix-rtl fix-synth fix-route fix-final fix-gds fix-eco-route fix-eco-final fix-eco-gds \
  fix-late-word fix-signoff fix-eco-signoff fix-check-start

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
	  ECO_SDC=$(SDC) ECO_EDITS=$(FIX_EDITS) ECO_ANTENNA_ROUNDS=0 $(FIX_OPENROAD) flow/eco.tcl
	@BUILD_DIR=$(FIX_BUILD_DIR) $(STAGE) fix_antenna $(FIX_BUILD_DIR)/fix_antenna.odb $(FIX_BUILD_DIR)/fix.odb $(FIX_ANTENNA_EDITS) $(FIX_SCRIPTS) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(FIX_BUILD_DIR)/fix.odb ECO_OUTPUT_DB=$(FIX_BUILD_DIR)/fix_antenna.odb \
	  ECO_SDC=$(SDC) ECO_EDITS=$(FIX_ANTENNA_EDITS) $(FIX_OPENROAD) flow/eco.tcl

fix-final: fix-route
	@BUILD_DIR=$(FIX_BUILD_DIR) $(STAGE) final $(FIX_BUILD_DIR)/final/occ.odb $(FIX_BUILD_DIR)/fix_antenna.odb flow/final.tcl $(OPEN_SCRIPTS) -- \
	  env $(PERIOD_SETTING) FINAL_INPUT_DB=$(FIX_BUILD_DIR)/fix_antenna.odb $(FIX_OPENROAD) flow/final.tcl

fix-gds: fix-final
	@BUILD_DIR=$(FIX_BUILD_DIR) $(STAGE) gds $(FIX_BUILD_DIR)/final/occ.gds $(FIX_BUILD_DIR)/final/occ.odb flow/stream.sh -- \
	  env BUILD_DIR=$(FIX_BUILD_DIR) $(PERIOD_SETTING) flow/stream.sh

fix-eco-route: eco-final fix-synth eco-sdc
	@BUILD_DIR=$(FIX_ECO_BUILD_DIR) $(STAGE) fix $(FIX_ECO_BUILD_DIR)/fix.odb $(ECO_FINAL_DB) $(FIX_SYNTH) $(FIX_SCRIPTS) $(ECO_SDC) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(ECO_FINAL_DB) ECO_OUTPUT_DB=$(FIX_ECO_BUILD_DIR)/fix.odb \
	  ECO_SDC=$(ECO_SDC) ECO_EDITS=$(FIX_EDITS) ECO_ANTENNA_ROUNDS=0 $(FIX_OPENROAD) flow/eco.tcl
	@BUILD_DIR=$(FIX_ECO_BUILD_DIR) $(STAGE) fix_antenna $(FIX_ECO_BUILD_DIR)/fix_antenna.odb $(FIX_ECO_BUILD_DIR)/fix.odb $(FIX_ANTENNA_EDITS) $(FIX_SCRIPTS) $(ECO_SDC) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(FIX_ECO_BUILD_DIR)/fix.odb ECO_OUTPUT_DB=$(FIX_ECO_BUILD_DIR)/fix_antenna.odb \
	  ECO_SDC=$(ECO_SDC) ECO_EDITS=$(FIX_ANTENNA_EDITS) $(FIX_OPENROAD) flow/eco.tcl

fix-eco-final: fix-eco-route
	@BUILD_DIR=$(FIX_ECO_BUILD_DIR) $(STAGE) final $(FIX_ECO_BUILD_DIR)/final/occ.odb $(FIX_ECO_BUILD_DIR)/fix_antenna.odb flow/final.tcl $(OPEN_SCRIPTS) $(ECO_SDC) -- \
	  env $(PERIOD_SETTING) FINAL_INPUT_DB=$(FIX_ECO_BUILD_DIR)/fix_antenna.odb FINAL_SDC=$(ECO_SDC) $(FIX_OPENROAD) flow/final.tcl

fix-eco-gds: fix-eco-final
	@BUILD_DIR=$(FIX_ECO_BUILD_DIR) $(STAGE) gds $(FIX_ECO_BUILD_DIR)/final/occ.gds $(FIX_ECO_BUILD_DIR)/final/occ.odb flow/stream.sh -- \
	  env BUILD_DIR=$(FIX_ECO_BUILD_DIR) $(PERIOD_SETTING) flow/stream.sh

# FUNCTION
# The fixed RTL runs late_word and the twelve runs of the bench.
fix-late-word: fix-rtl
	@mkdir -p $(FIX_BUILD_DIR)/late_word; \
	RTL_FILES="$(FIX_RTL_FILES)" BENCH_OUT=$(FIX_BUILD_DIR)/late_word tb/run.sh late_word | tee $(FIX_BUILD_DIR)/late_word/run.txt; \
	grep -q " BENCH PASS " $(FIX_BUILD_DIR)/late_word/run.txt

# The late word sweep and size variants at REACH 8 and 12, the twelve runs at
# each REACH of the grade's range (the release's RTL is held to 8 to 13), and the
# five-frame picture on the fixed RTL.
FIX_REACHES := 8 12 $(if $(GRADE),16)
.PHONY: fix-sweep fix-reach-runs fix-picture fix-function
fix-sweep: fix-rtl
	@status=0; \
	for reach in 8 12; do \
	  scripts/late_word_sweep.sh $(FIX_RTL_DIR) $$reach $(FIX_BUILD_DIR)/late_word_sweep_$$reach | tail -n 4 || status=1; \
	done; \
	exit $$status

fix-reach-runs: fix-rtl
	@status=0; \
	for reach in $(FIX_REACHES); do \
	  scripts/reach_runs.sh $(FIX_RTL_DIR) $$reach $(FIX_BUILD_DIR)/reach_runs_$$reach | tail -n 3 || status=1; \
	done; \
	exit $$status

fix-picture: fix-rtl
	@$(MAKE) --no-print-directory picture RTL_FILES="$(FIX_RTL_FILES)" PICTURE_OUT="--out build/picture/$(PART)_fix_frames$(PICTURE_FRAMES)"

fix-function: fix-rtl fix-synth
	signoff run signoff/$(PART)_fix.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/$(PART)_fix_function

# LAYOUT PICTURE
# The fixed base's routed GDS with the round's new cells marked.
.PHONY: fix-picture-gds
fix-picture-gds: fix-gds
	PICTURE_GDS=$(FIX_BUILD_DIR)/final/occ.gds PICTURE_DEF=$(FIX_BUILD_DIR)/final/occ.def \
	  PICTURE_CELLS=$(FIX_BUILD_DIR)/reports/fix.cells.txt PICTURE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  PICTURE_PNG=$(FIX_BUILD_DIR)/routed.png klayout -zz -r eco/picture_fix.py

# START NETLISTS
# The start databases must be the released ones: their final netlists are
# compared with the checksums in runs/release-netlists.md5.
fix-check-start: final eco-final
	@grep " build/$(PART)/final/occ.v\| build/$(PART)_eco/final/occ.v" runs/release-netlists.md5 | md5sum -c -

# SIGN-OFF
# Sign-off of each fixed layout, then the own checks of what it does not measure:
# clocks, floorplan, kept wires, scan shift, the four-state reset run and the
# stricter antenna deck, and for the ECO revision its pins and port slack. Every
# step runs, and the target fails if any failed.
FIX_CHECK_WIRES = @status=0; \
	for report in $(1)/reports/fix.nets.txt $(1)/reports/fix_antenna.nets.txt; do \
	  test -f $$report || { echo "fix-check-wires: $$report is missing"; status=1; continue; }; \
	  kept=$$(grep -c '^kept_changed ' $$report); \
	  echo "fix-check-wires: $$kept kept nets with changed wires in $$report"; \
	  grep '^kept_changed ' $$report | head -20; \
	  test $$kept -eq 0 || status=1; \
	done; \
	exit $$status

.PHONY: fix-check-wires fix-eco-check-wires fix-own-checks fix-eco-own-checks fix-views fix-eco-views signoff-fix-part
fix-check-wires: fix-route
	$(call FIX_CHECK_WIRES,$(FIX_BUILD_DIR))

fix-eco-check-wires: fix-eco-route
	$(call FIX_CHECK_WIRES,$(FIX_ECO_BUILD_DIR))

fix-own-checks: fix-gds
	@status=0; \
	python3 eco/frozen_except.py --check --name $(PART)_fix || status=1; \
	$(MAKE) --no-print-directory fix-check-wires || status=1; \
	CHECK_DB=$(FIX_BUILD_DIR)/final/occ.odb $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_DB=$(FIX_BUILD_DIR)/final/occ.odb CHECK_NETLIST=$(FIX_SYNTH) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	BUILD_DIR=$(FIX_BUILD_DIR) scripts/scan_shift.sh $(FIX_BUILD_DIR)/final/occ.v || status=1; \
	BUILD_DIR=$(FIX_BUILD_DIR) scripts/xcheck.sh $(FIX_BUILD_DIR)/final/occ.v || status=1; \
	scripts/check_antenna_strict.sh $(FIX_BUILD_DIR)/final/occ.gds $(FIX_BUILD_DIR)/antenna_strict || status=1; \
	exit $$status

fix-eco-own-checks: fix-eco-gds
	@status=0; \
	python3 eco/frozen_except.py --check --name $(PART)_eco_fix || status=1; \
	$(MAKE) --no-print-directory fix-eco-check-wires || status=1; \
	CHECK_DB=$(FIX_ECO_BUILD_DIR)/final/occ.odb $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_DB=$(FIX_ECO_BUILD_DIR)/final/occ.odb CHECK_BASE_DB=$(FINAL_DB) $(OPENROAD) scripts/check_eco_pins.tcl || status=1; \
	PORT_DB=$(FIX_ECO_BUILD_DIR)/final/occ.odb PORT_SPEF=$(FIX_ECO_BUILD_DIR)/final/occ.spef \
	  PORT_WORK=$(FIX_ECO_BUILD_DIR)/port_slack $(OPENROAD) eco/port_slack.tcl || status=1; \
	PORT_NETLIST=$(FIX_SYNTH) PORT_SDC=eco/func.sdc $(PORT_BUDGETS) || status=1; \
	BUILD_DIR=$(FIX_ECO_BUILD_DIR) scripts/scan_shift.sh $(FIX_ECO_BUILD_DIR)/final/occ.v || status=1; \
	BUILD_DIR=$(FIX_ECO_BUILD_DIR) scripts/xcheck.sh $(FIX_ECO_BUILD_DIR)/final/occ.v || status=1; \
	scripts/check_antenna_strict.sh $(FIX_ECO_BUILD_DIR)/final/occ.gds $(FIX_ECO_BUILD_DIR)/antenna_strict || status=1; \
	exit $$status

# Hand-off views of each fixed layout, in build/views/NAME.
fix-views: fix-gds
	@$(MAKE) --no-print-directory views check-views VIEWS_REVISION=base VIEWS_SOURCE=$(FIX_BUILD_DIR)/final \
	  VIEWS_DIR=build/views/$(PART)_fix

fix-eco-views: fix-eco-gds
	@$(MAKE) --no-print-directory views check-views VIEWS_REVISION=eco VIEWS_SOURCE=$(FIX_ECO_BUILD_DIR)/final \
	  VIEWS_DIR=build/views/$(PART)_eco_fix

fix-signoff: fix-gds
	@status=0; \
	signoff run signoff/$(PART)_fix.toml -j $(FIX_SIGNOFF_CORES) --out build/signoff/$(PART)_fix $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k fix-own-checks fix-views || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(FIX_BUILD_DIR)/final/occ.v RTL_FILES="$(FIX_RTL_FILES)" || status=1; \
	exit $$status

fix-eco-signoff: fix-eco-gds
	@status=0; \
	signoff run signoff/$(PART)_eco_fix.toml -j $(FIX_SIGNOFF_CORES) --out build/signoff/$(PART)_eco_fix $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k fix-eco-own-checks fix-eco-views || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(FIX_ECO_BUILD_DIR)/final/occ.v RTL_FILES="$(FIX_RTL_FILES)" || status=1; \
	exit $$status

# One grade's part: the fixed base's sign-off and then the ECO revision's, beside
# the fixed RTL's runs, each with its log in build/signoff/logs (NAME_fix.log,
# NAME_eco_fix.log and NAME_fix_rtl.log). The two revisions' sign-offs run one
# after the other, because four sign-offs in DRC at once, two for each grade,
# took more than the machine's 48 GB.
FIX_SIGNOFF_CORES ?= 4
signoff-fix-part: fix-gds fix-eco-gds fix-check-start
	@mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory -k fix-sweep fix-reach-runs fix-picture >$(SIGNOFF_LOGS)/$(PART)_fix_rtl.log 2>&1 & rtl=$$!; \
	status=0; \
	for job in $(PART)_fix:fix-signoff $(PART)_eco_fix:fix-eco-signoff; do \
	  if $(MAKE) --no-print-directory $${job#*:} >$(SIGNOFF_LOGS)/$${job%%:*}.log 2>&1; then echo "signoff part $${job%%:*}: passed"; \
	  else echo "signoff part $${job%%:*}: FAILED, see $(SIGNOFF_LOGS)/$${job%%:*}.log"; status=1; fi; \
	done; \
	if wait $$rtl; then echo "signoff part $(PART)_fix_rtl: passed"; \
	else echo "signoff part $(PART)_fix_rtl: FAILED, see $(SIGNOFF_LOGS)/$(PART)_fix_rtl.log"; status=1; fi; \
	grep -H "^SIGNOFF \|^CHECK VIEWS\|^fix-check-wires:\|^PASS port_budgets\|^PASS picture\|^FAIL picture" \
	  $(SIGNOFF_LOGS)/$(PART)_fix.log $(SIGNOFF_LOGS)/$(PART)_eco_fix.log; \
	grep -H "^PASS\|^FAIL" $(SIGNOFF_LOGS)/$(PART)_fix_rtl.log; \
	exit $$status

# BOTH GRADES
# make signoff-1.2 builds the released start layouts of both grades, the four
# fixed layouts of release 1.2, and signs off the fixed ones with their own
# checks, views and pictures. The two grades' parts run side by side, each with
# its log and its start and end times in build/signoff/logs/part_occ_fix.log and
# part_occ_150_fix.log. The released layouts' own sign-off is make signoff-1.1.
.PHONY: signoff-1.2
signoff-1.2:
	@mkdir -p $(SIGNOFF_LOGS); \
	for part in occ_fix:signoff-fix-part occ_150_fix:grade-signoff-fix-part; do \
	  ( date -u +"part $${part%%:*} start %FT%TZ"; \
	    $(MAKE) --no-print-directory $${part#*:}; rc=$$?; \
	    date -u +"part $${part%%:*} end %FT%TZ status $$rc"; exit $$rc \
	  ) >$(SIGNOFF_LOGS)/part_$${part%%:*}.log 2>&1 & \
	  eval "pid_$${part%%:*}=$$!"; \
	done; \
	status=0; \
	for part in occ_fix occ_150_fix; do \
	  eval "pid=\$$pid_$$part"; \
	  if wait $$pid; then echo "signoff part $$part: passed"; \
	  else echo "signoff part $$part: FAILED, see $(SIGNOFF_LOGS)/part_$$part.log"; status=1; fi; \
	  grep -H "^part \|^signoff part \|^SIGNOFF \|^CHECK VIEWS\|^fix-check-wires:\|^PASS port_budgets\|^PASS picture\|^FAIL picture\|: OK$$\|FAILED$$" \
	    $(SIGNOFF_LOGS)/part_$$part.log; \
	done; \
	exit $$status

# MUTANT 25 OF THE FIXED GRADE
# Proofs that an issue at block row 0 reads only window columns with rows 1 and
# 2 alike, each property also seen failing on a faulty copy. An undecided proof fails.
.PHONY: grade-fix-prove
grade-fix-prove: grade-fix-rtl
	eco/prove/run.sh build/occ_150_fix/prove

# GRADE TARGETS
FIX_TARGETS := fix-rtl fix-synth fix-route fix-final fix-gds fix-eco-route fix-eco-final fix-eco-gds \
  fix-late-word fix-check-start fix-check-wires fix-eco-check-wires fix-own-checks fix-eco-own-checks \
  fix-views fix-eco-views fix-signoff fix-eco-signoff signoff-fix-part fix-sweep fix-reach-runs fix-picture fix-function fix-picture-gds
.PHONY: $(addprefix grade-,$(FIX_TARGETS))
$(addprefix grade-,$(FIX_TARGETS)): grade-%: grade-rtl
	@$(MAKE) --no-print-directory $* GRADE=150
