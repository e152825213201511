# METAL-ONLY DRY RUN
# The metal-only procedure (eco/metal.tcl) runs once on the grade's ECO revision
# with spares, with a change that keeps the function (eco/dry_run.change). The
# result is a qualification layout, which the top does not take. The targets
# serve the 150 MHz grade alone, so its period and settings are named here.
METAL_BUILD_DIR := build/occ_150_eco_metal
METAL_CONFIG := signoff/occ_150_eco_metal.toml
METAL_START := build/occ_150_eco_spare/final
METAL_CHANGE := eco/dry_run.change
METAL_PARSED := $(METAL_BUILD_DIR)/change.tcl
METAL_DB := $(METAL_BUILD_DIR)/metal.odb
METAL_FINAL_DB := $(METAL_BUILD_DIR)/final/occ.odb
METAL_FINAL_GDS := $(METAL_BUILD_DIR)/final/occ.gds
METAL_CORES ?= 4
METAL_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design_150_fix.json'))['files']))")
METAL_OPENROAD := openroad -no_init -threads $(METAL_CORES) -exit
METAL_ENV := env CORE_PERIOD_NS=6.666 GRADE_SETTINGS=grade_150/settings.tcl
METAL_SCRIPTS := flow/eco.tcl flow/macro_pins.tcl eco/metal.tcl eco/held_route.tcl flow/open.tcl flow/settings.tcl \
  flow/report.tcl flow/rebuffer_chains.tcl grade_150/settings.tcl eco/occ_eco.sdc eco/func.sdc eco/shift.sdc
METAL_ROUND := ECO_SPEF_FIRST=1 ECO_ANTENNA_ROUNDS=0 ECO_SDC=eco/func.sdc ECO_EDITS=eco/metal.tcl \
  METAL_SHIFT_SDC=eco/shift.sdc ECO_INPUT_DB=$(METAL_START)/occ.odb

.PHONY: metal-change metal-change-cases metal-route metal-round-cases metal-final metal-gds metal-timing \
  metal-check-wires metal-own-checks metal-signoff

metal-change:
	@BUILD_DIR=$(METAL_BUILD_DIR) $(STAGE) metal_change $(METAL_PARSED) $(METAL_CHANGE) eco/change.py -- \
	  python3 eco/change.py $(METAL_CHANGE) --tcl $(METAL_PARSED)

# Each bad change under tests/cases/metal_change_* must be refused with the
# message in its says file, and the good one read.
metal-change-cases:
	@status=0; \
	for case in tests/cases/metal_change_*; do \
	  says=$$(cat $$case/says); \
	  output=$$(python3 eco/change.py $$case/change 2>&1); rc=$$?; \
	  if [[ $$case == *_good ]]; then \
	    if [[ $$rc -eq 0 && $$output == *"$$says"* ]]; then echo "PASS $$case read"; \
	    else echo "FAIL $$case: exit $$rc, $$output"; status=1; fi; \
	  elif [[ $$rc -ne 0 && $$output == *"$$says"* ]]; then echo "PASS $$case refused: $${output##*: line }"; \
	  else echo "FAIL $$case: exit $$rc, expected '$$says', got: $$output"; status=1; fi; \
	done; \
	exit $$status

# ROUND
# The round times func with its own SDC and shift by reading eco/shift.sdc over
# it, and stops before routing when hold or setup is negative in either mode.
metal-route: metal-change
	@BUILD_DIR=$(METAL_BUILD_DIR) $(STAGE) metal $(METAL_DB) $(METAL_START)/occ.odb $(METAL_PARSED) $(METAL_SCRIPTS) -- \
	  $(METAL_ENV) $(METAL_ROUND) METAL_CHANGE=$(METAL_PARSED) ECO_OUTPUT_DB=$(METAL_DB) \
	  $(METAL_OPENROAD) flow/eco.tcl

# Each case under tests/cases/metal_round_* must stop the round with the message
# in its says file: a change, optionally with an edits file of its own in place
# of eco/metal.tcl and a reach in um.
metal-round-cases:
	@status=0; \
	for case in tests/cases/metal_round_*; do \
	  work=$(METAL_BUILD_DIR)/cases/$$(basename $$case); rm -rf $$work; mkdir -p $$work; \
	  edits=eco/metal.tcl; reach=200; says=$$(cat $$case/says); \
	  if [[ -f $$case/edits.tcl ]]; then edits=$$case/edits.tcl; fi; \
	  if ! python3 eco/change.py $$case/change --tcl $$work/change.tcl; then \
	    echo "FAIL $$case: its change is not read"; status=1; continue; fi; \
	  if [[ -f $$case/reach ]]; then reach=$$(cat $$case/reach); fi; \
	  $(METAL_ENV) $(METAL_ROUND) ECO_EDITS=$$edits METAL_CHANGE=$$work/change.tcl ECO_SPARE_REACH=$$reach \
	    BUILD_DIR=$$work ECO_OUTPUT_DB=$$work/metal.odb $(METAL_OPENROAD) flow/eco.tcl >$$work/round.log 2>&1; rc=$$?; \
	  if [[ $$rc -ne 0 && ! -f $$work/metal.odb ]] && grep -qF "$$says" $$work/round.log; then \
	    echo "PASS $$case stops: $$(grep -oF "$$says" $$work/round.log | head -1)"; \
	  else echo "FAIL $$case: exit $$rc, expected '$$says', see $$work/round.log"; status=1; fi; \
	done; \
	exit $$status

metal-final: metal-route
	@BUILD_DIR=$(METAL_BUILD_DIR) $(STAGE) final $(METAL_FINAL_DB) $(METAL_DB) flow/final.tcl $(METAL_SCRIPTS) -- \
	  $(METAL_ENV) FINAL_INPUT_DB=$(METAL_DB) FINAL_SDC=eco/occ_eco.sdc $(METAL_OPENROAD) flow/final.tcl

metal-gds: metal-final
	@BUILD_DIR=$(METAL_BUILD_DIR) $(STAGE) gds $(METAL_FINAL_GDS) $(METAL_FINAL_DB) flow/stream.sh -- \
	  $(METAL_ENV) flow/stream.sh

# Setup, hold and slew of the start and the dry run, each from its final
# database and SPEF, in func and shift at both corners.
metal-timing: metal-final
	@$(METAL_ENV) BUILD_DIR=$(METAL_BUILD_DIR) METAL_FUNC_SDC=eco/func.sdc METAL_SHIFT_SDC=eco/shift.sdc \
	  METAL_FIGURES_DB=$(METAL_START)/occ.odb METAL_FIGURES_SPEF=$(METAL_START)/occ.spef \
	  METAL_FIGURES_OUT=$(METAL_BUILD_DIR)/reports/metal_start.figures \
	  $(METAL_OPENROAD) eco/metal.tcl >$(METAL_BUILD_DIR)/logs/metal_timing_start.log 2>&1 \
	  || { tail -20 $(METAL_BUILD_DIR)/logs/metal_timing_start.log; exit 1; }
	@$(METAL_ENV) BUILD_DIR=$(METAL_BUILD_DIR) METAL_FUNC_SDC=eco/func.sdc METAL_SHIFT_SDC=eco/shift.sdc \
	  METAL_FIGURES_DB=$(METAL_FINAL_DB) METAL_FIGURES_SPEF=$(METAL_BUILD_DIR)/final/occ.spef \
	  METAL_FIGURES_OUT=$(METAL_BUILD_DIR)/reports/metal_final.figures \
	  METAL_FIGURES_BEFORE=$(METAL_BUILD_DIR)/reports/metal_start.figures METAL_FIGURES_BEFORE_DB=$(METAL_START)/occ.odb \
	  METAL_TABLE=$(METAL_BUILD_DIR)/reports/metal_timing.txt \
	  $(METAL_OPENROAD) eco/metal.tcl >$(METAL_BUILD_DIR)/logs/metal_timing_final.log 2>&1 \
	  || { tail -20 $(METAL_BUILD_DIR)/logs/metal_timing_final.log; exit 1; }
	@cat $(METAL_BUILD_DIR)/reports/metal_timing.txt

# CHECKS
# Every net that the round did not route must keep its wire. Nets routed again
# because their wires covered a taken spare (over_cell) are counted.
metal-check-wires: metal-route
	@report=$(METAL_BUILD_DIR)/reports/metal.nets.txt; \
	test -f $$report || { echo "metal-check-wires: $$report is missing"; exit 1; }; \
	kept=$$(grep -c '^kept_changed ' $$report); over=$$(grep -c '^over_cell ' $$report); \
	echo "metal-check-wires: $$kept kept nets with changed wires, $$(grep -vc '^kept_changed ' $$report) nets routed ($$over of them over a taken spare)"; \
	grep '^kept_changed ' $$report | head -20; \
	test $$kept -eq 0

metal-own-checks: metal-gds
	@status=0; \
	$(MAKE) --no-print-directory metal-change-cases || status=1; \
	$(MAKE) --no-print-directory metal-round-cases || status=1; \
	$(MAKE) --no-print-directory metal-check-wires || status=1; \
	$(MAKE) --no-print-directory metal-timing || status=1; \
	$(METAL_ENV) CHECK_DB=$(METAL_FINAL_DB) $(METAL_OPENROAD) scripts/check_clocks.tcl || status=1; \
	$(METAL_ENV) CHECK_DB=$(METAL_FINAL_DB) CHECK_BASE_DB=build/occ_150/final/occ.odb $(METAL_OPENROAD) scripts/check_eco_pins.tcl || status=1; \
	$(METAL_ENV) PORT_DB=$(METAL_FINAL_DB) PORT_SPEF=$(METAL_BUILD_DIR)/final/occ.spef \
	  PORT_WORK=$(METAL_BUILD_DIR)/port_slack $(METAL_OPENROAD) eco/port_slack.tcl || status=1; \
	$(METAL_ENV) BUILD_DIR=$(METAL_BUILD_DIR) scripts/scan_shift.sh $(METAL_BUILD_DIR)/final/occ.v || status=1; \
	$(METAL_ENV) BUILD_DIR=$(METAL_BUILD_DIR) scripts/xcheck.sh $(METAL_BUILD_DIR)/final/occ.v || status=1; \
	scripts/check_antenna_strict.sh $(METAL_FINAL_GDS) $(METAL_BUILD_DIR)/antenna_strict || status=1; \
	exit $$status

# The dry run's sign-off against the spare layout, then the own checks.
metal-signoff: metal-gds
	@status=0; \
	signoff run $(METAL_CONFIG) -j $(METAL_CORES) --out build/signoff/occ_150_eco_metal $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k metal-own-checks || status=1; \
	$(MAKE) --no-print-directory picture-netlist GRADE=150 NETLIST=$(METAL_BUILD_DIR)/final/occ.v RTL_FILES="$(METAL_RTL_FILES)" || status=1; \
	exit $$status
