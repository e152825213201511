SHELL := /bin/bash

# SPEED GRADE
# GRADE=150 builds the 150 MHz grade in its own folders, from the patched copy of
# the RTL that its design file names and with the clk_core period given there.
# Without GRADE the release is built.
GRADE ?=
ifeq ($(GRADE),)
PART := occ
DESIGN_FILE := design.json
else
PART := occ_$(GRADE)
DESIGN_FILE := grade_$(GRADE)/design.json
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error GRADE=$(GRADE) has no $(DESIGN_FILE))
endif
export CORE_PERIOD_NS := $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('$(DESIGN_FILE)'))['clocks'] if c['port'] == 'clk_core'))")
# The grade's flow settings replace the release's values in flow/settings.tcl.
export GRADE_SETTINGS := grade_$(GRADE)/settings.tcl
# The grade's ECO rounds read the SPEF ahead of the SDC, as sign-off does, so that
# the port budgets count from sign-off's reference register. The release's rounds
# keep the order that built them.
ECO_READ_ORDER := ECO_SPEF_FIRST=1
# The grade's second round also buffers the weak gates of the last setup paths.
ECO2_EDITS := grade_$(GRADE)/eco_edits.tcl
endif

# A period other than the SDC's default goes on every stage's command line, so
# that a change of period reruns the stages. The release's lines stay as they were.
ifneq ($(CORE_PERIOD_NS),)
PERIOD_SETTING := CORE_PERIOD_NS=$(CORE_PERIOD_NS)
PERIOD_ENV := env $(PERIOD_SETTING)
endif

# FLOW SETTINGS
export BUILD_DIR := build/$(PART)
export NUM_CORES ?= 8
# Each stage runs at a fixed thread count, so that a rerun repeats it exactly.
PLACE_CORES ?= 6
ROUTE_CORES ?= 12
export RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
# Read when synthesis starts, after the grade's copy of the RTL is made.
REACH ?= $(shell sed -n "s/.*OCC_REACH *= *\([0-9]*\).*/\1/p" $(filter %/occ_pkg.sv,$(RTL_FILES)))
SIGNOFF_CONFIG := signoff/$(PART).toml

OPENROAD := openroad -no_init -threads $(PLACE_CORES) -exit
ROUTE_OPENROAD := openroad -no_init -threads $(ROUTE_CORES) -exit
STAGE := flow/stage.sh
SDC := constraints/occ.sdc
OPEN_SCRIPTS := flow/open.tcl flow/settings.tcl flow/report.tcl flow/rebuffer_chains.tcl $(SDC) $(GRADE_SETTINGS)

SYNTH_NETLIST := $(BUILD_DIR)/synth/occ.synth.v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan.odb
GLOBAL_DB := $(BUILD_DIR)/global_place.odb
PLACED_DB := $(BUILD_DIR)/placed.odb

.PHONY: synth floorplan global_place place cts global_route route antenna eco eco2 final gds picture-placed picture-gds ci-flow check-flow check-floorplan check-cases early

# SYNTHESIS
synth:
	@$(STAGE) synth $(SYNTH_NETLIST) $(RTL_FILES) flow/config.mk flow/synth.sh $(SDC) -- \
	  env $(PERIOD_SETTING) REACH=$(REACH) flow/synth.sh

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: synth
	@$(STAGE) floorplan $(FLOORPLAN_DB) $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(OPEN_SCRIPTS) -- \
	  $(PERIOD_ENV) $(OPENROAD) flow/floorplan.tcl

# PLACEMENT
global_place: floorplan
	@$(STAGE) global_place $(GLOBAL_DB) $(FLOORPLAN_DB) flow/global_place.tcl flow/scan_stitch.tcl $(OPEN_SCRIPTS) -- \
	  $(PERIOD_ENV) $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) detail_place $(PLACED_DB) $(GLOBAL_DB) flow/detail_place.tcl $(OPEN_SCRIPTS) -- \
	  $(PERIOD_ENV) $(OPENROAD) flow/detail_place.tcl

# CLOCK TREE
CTS_DB := $(BUILD_DIR)/cts.odb
cts: place
	@$(STAGE) cts $(CTS_DB) $(PLACED_DB) flow/cts.tcl $(OPEN_SCRIPTS) -- \
	  $(PERIOD_ENV) $(OPENROAD) flow/cts.tcl

# ROUTING
GLOBAL_ROUTE_DB := $(BUILD_DIR)/global_route.odb
ROUTED_DB := $(BUILD_DIR)/detail_route.odb
global_route: cts
	@$(STAGE) global_route $(GLOBAL_ROUTE_DB) $(CTS_DB) flow/global_route.tcl $(OPEN_SCRIPTS) -- \
	  $(PERIOD_ENV) $(OPENROAD) flow/global_route.tcl

route: global_route
	@$(STAGE) detail_route $(ROUTED_DB) $(GLOBAL_ROUTE_DB) flow/detail_route.tcl $(OPEN_SCRIPTS) -- \
	  $(PERIOD_ENV) $(ROUTE_OPENROAD) flow/detail_route.tcl

# ANTENNA REPAIR
ANTENNA_DB := $(BUILD_DIR)/antenna.odb
antenna: route
	@$(STAGE) antenna $(ANTENNA_DB) $(ROUTED_DB) flow/antenna.tcl $(OPEN_SCRIPTS) -- \
	  $(PERIOD_ENV) $(ROUTE_OPENROAD) flow/antenna.tcl

# ECO ROUND
# Hold, the last setup paths, slew, capacitance, antennas and router markers are
# repaired on the routed database, and only the nets that the round changes are
# routed again.
# The second round repairs what the first one's routed wires still show, on their
# extracted parasitics, and takes the antenna diodes; it routes nothing when the
# first round left nothing to repair.
ECO_DB := $(BUILD_DIR)/eco.odb
ECO2_DB := $(BUILD_DIR)/eco2.odb
eco: antenna
	@$(STAGE) eco $(ECO_DB) $(ANTENNA_DB) $(BUILD_DIR)/reports/route_drc.rpt flow/eco.tcl flow/macro_pins.tcl $(OPEN_SCRIPTS) -- \
	  env $(PERIOD_SETTING) $(ECO_READ_ORDER) ECO_INPUT_DB=$(ANTENNA_DB) ECO_OUTPUT_DB=$(ECO_DB) ECO_SDC=$(SDC) ECO_MARKERS=$(BUILD_DIR)/reports/route_drc.rpt \
	  ECO_ANTENNA_ROUNDS=0 $(ROUTE_OPENROAD) flow/eco.tcl

eco2: eco
	@$(STAGE) eco2 $(ECO2_DB) $(ECO_DB) $(BUILD_DIR)/reports/eco.route_drc.rpt flow/eco.tcl flow/macro_pins.tcl $(OPEN_SCRIPTS) $(ECO2_EDITS) -- \
	  env $(PERIOD_SETTING) $(ECO_READ_ORDER) $(if $(ECO2_EDITS),ECO_EDITS=$(ECO2_EDITS)) ECO_INPUT_DB=$(ECO_DB) ECO_OUTPUT_DB=$(ECO2_DB) ECO_SDC=$(SDC) ECO_MARKERS=$(BUILD_DIR)/reports/eco.route_drc.rpt \
	  $(ROUTE_OPENROAD) flow/eco.tcl

# FINAL VIEWS AND GDS
FINAL_DB := $(BUILD_DIR)/final/occ.odb
FINAL_GDS := $(BUILD_DIR)/final/occ.gds
final: eco2
	@$(STAGE) final $(FINAL_DB) $(ECO2_DB) flow/final.tcl flow/macro_pins.tcl $(OPEN_SCRIPTS) -- \
	  env $(PERIOD_SETTING) FINAL_INPUT_DB=$(ECO2_DB) $(ROUTE_OPENROAD) flow/final.tcl

gds: final
	@$(STAGE) gds $(FINAL_GDS) $(FINAL_DB) flow/stream.sh -- \
	  $(PERIOD_ENV) flow/stream.sh

# LAYOUT PICTURE
# Placement by unit after the clock tree, and the routed layout from the GDS.
picture-placed: cts
	PICTURE_DB=$(CTS_DB) PICTURE_BOXES=$(BUILD_DIR)/placed.boxes $(OPENROAD) flow/picture.tcl
	PICTURE_BOXES=$(BUILD_DIR)/placed.boxes PICTURE_PNG=$(BUILD_DIR)/placed.png klayout -zz -r flow/picture.py

picture-gds: gds
	PICTURE_GDS=$(FINAL_GDS) PICTURE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  PICTURE_PNG=$(BUILD_DIR)/routed.png klayout -zz -r flow/picture_gds.py

# FLOW CHECKS
check-flow: place
	CHECK_DB=$(PLACED_DB) $(OPENROAD) scripts/check_flow.tcl

check-floorplan: place
	CHECK_DB=$(PLACED_DB) CHECK_NETLIST=$(SYNTH_NETLIST) $(OPENROAD) scripts/check_floorplan.tcl

check-cases: place
	scripts/check_cases.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out $(BUILD_DIR)/early

# The grade's CI lane stops at global placement, after the scan chains are
# stitched, and runs at 4 cores beside the release's flow to keep CI near its time.
.PHONY: early-global
early-global: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_DB) -j 4 --out $(BUILD_DIR)/early_global

ci-flow: check-flow check-floorplan check-cases early

# NETLIST SIMULATIONS
NETLIST ?= $(BUILD_DIR)/final/occ.v
.PHONY: scan-shift xcheck
scan-shift:
	scripts/scan_shift.sh $(NETLIST)

xcheck:
	scripts/xcheck.sh $(NETLIST)

# FULL PICTURE RUN
# Five 1920x1080 frames from the generator's fixed seed through the bench, on
# the RTL or on a netlist with the kit's cell and SRAM models.
PICTURE_FRAMES ?= 5
PICTURE_OUT := $(if $(GRADE),--out build/picture/$(PART)_frames$(PICTURE_FRAMES))
.PHONY: picture picture-netlist
picture:
	scripts/picture.sh --frames $(PICTURE_FRAMES) $(PICTURE_OUT)

picture-netlist:
	scripts/picture.sh --frames $(PICTURE_FRAMES) --netlist $(NETLIST)

# KNOWN MISSES
# The late_word case fails on the RTL of both grades (doc/verification.rst,
# Known misses). The target fails while it does.
.PHONY: late-word
late-word:
	@mkdir -p $(BUILD_DIR)/late_word; \
	BENCH_OUT=$(BUILD_DIR)/late_word tb/run.sh late_word | tee $(BUILD_DIR)/late_word/run.txt; \
	grep -q " BENCH PASS " $(BUILD_DIR)/late_word/run.txt

# COVERAGE
.PHONY: coverage
coverage:
	signoff run signoff/occ.toml --only lock,design,coverage -j 4 --out build/coverage

# DEEPEST PATHS
# Stage budgets of the two deepest clk_core paths at global route, after routing
# and final, at the slow corner (doc/plan.rst).
DEEP_PATHS_OUT ?= $(BUILD_DIR)/deep_paths
.PHONY: deep-paths
deep-paths:
	@mkdir -p $(DEEP_PATHS_OUT)
	@for view in global_route routed final; do \
	  PATHS_BUILD=$(BUILD_DIR) PATHS_VIEW=$$view PATHS_OUT=$(DEEP_PATHS_OUT) \
	    $(OPENROAD) scripts/deep_paths.tcl >$(DEEP_PATHS_OUT)/$$view.log 2>&1 || { tail -20 $(DEEP_PATHS_OUT)/$$view.log; exit 1; }; \
	  grep -h '^PATHS\|^TREE' $(DEEP_PATHS_OUT)/$$view.log; \
	done
	python3 scripts/deep_paths.py $(DEEP_PATHS_OUT) >$(DEEP_PATHS_OUT)/breakdown.txt
	@grep -A14 '^issue_qy \|^tester ' $(DEEP_PATHS_OUT)/breakdown.txt

# Every clk_core endpoint near the limit at the release period and the grade's,
# on the base and on the ECO revision with its own SDC (doc/plan.rst).
CENSUS_BUILD ?= $(BUILD_DIR)
CENSUS_ECO_BUILD ?= $(BUILD_DIR)_eco
CENSUS_OUT ?= build/census
.PHONY: census
census:
	@mkdir -p $(CENSUS_OUT)
	@for run in base:$(CENSUS_BUILD):constraints/func.sdc eco:$(CENSUS_ECO_BUILD):eco/func.sdc; do \
	  IFS=: read revision build sdc <<< "$$run"; \
	  for period in 7.518 6.666; do \
	    out=$(CENSUS_OUT)/$$revision.$$period; \
	    BUILD_DIR=$$build CENSUS_BUILD=$$build CENSUS_SDC=$$sdc CENSUS_OUT=$$out CORE_PERIOD_NS=$$period \
	      openroad -no_init -threads 4 -exit scripts/census.tcl >$$out.log 2>&1 || { tail -20 $$out.log; exit 1; }; \
	    grep -h '^CENSUS' $$out.log | sed "s/^/$$revision $$period /"; \
	  done; \
	done
	python3 scripts/census.py $(CENSUS_OUT) >$(CENSUS_OUT)/census.txt
	@sed -n '1,/^$$/p' $(CENSUS_OUT)/census.txt

# SIGN-OFF
# The whole sign-off run on the routed design, then the project's own checks of
# what it does not measure. Every step runs, and make fails if any failed.
.PHONY: check-clocks check-final signoff
check-clocks: final
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_clocks.tcl

check-final: final
	CHECK_DB=$(FINAL_DB) CHECK_NETLIST=$(SYNTH_NETLIST) $(OPENROAD) scripts/check_floorplan.tcl

# The static IR drop's feed points follow the final grid.
.PHONY: power-sources
power-sources: final
	SOURCES_DB=$(FINAL_DB) $(OPENROAD) scripts/power_sources.tcl

# The stricter antenna deck sees nets into the SRAMs, whose pins carry no
# antenna values.
.PHONY: check-antenna-strict
check-antenna-strict: gds
	scripts/check_antenna_strict.sh $(FINAL_GDS) $(BUILD_DIR)/antenna_strict

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run. make signoff-1.1
# signs off releases 1.0.1 and 1.1: it runs the release's part (make
# signoff-part) and the 150 MHz grade's (make signoff-150) side by side, each with
# its log and its start and end times in build/signoff/logs/part_occ.log and
# part_occ_150.log. Each part builds and checks both revisions and their hand-off
# views. Within a part the base's sign-off and own checks, the ECO revision with
# its sign-off and views, the base's views and the full picture on the RTL run
# side by side, each with its log in build/signoff/logs (the grade's logs begin
# with occ_150_). Each revision ends with the picture on its final netlist. make
# signoff-1.2 signs off the four fixed layouts of release 1.2 (eco/fix.mk), and
# make signoff the four spare layouts (eco/spare.mk).
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_LOG := $(SIGNOFF_LOGS)/$(if $(GRADE),$(PART)_)
.PHONY: signoff-1.1 signoff-part signoff-150 signoff-base signoff-eco
signoff-1.1:
	@mkdir -p $(SIGNOFF_LOGS); \
	for part in occ:signoff-part occ_150:signoff-150; do \
	  ( date -u +"part $${part%%:*} start %FT%TZ"; \
	    $(MAKE) --no-print-directory $${part#*:}; rc=$$?; \
	    date -u +"part $${part%%:*} end %FT%TZ status $$rc"; exit $$rc \
	  ) >$(SIGNOFF_LOGS)/part_$${part%%:*}.log 2>&1 & \
	  eval "pid_$${part%%:*}=$$!"; \
	done; \
	status=0; \
	for part in occ occ_150; do \
	  eval "pid=\$$pid_$$part"; \
	  if wait $$pid; then echo "signoff part $$part: passed"; \
	  else echo "signoff part $$part: FAILED, see $(SIGNOFF_LOGS)/part_$$part.log"; status=1; fi; \
	  grep -H "^part \|^signoff part \|^SIGNOFF \|^CHECK VIEWS\|^eco-check-wires:\|^PASS port_budgets\|^PASS picture\|^FAIL picture" \
	    $(SIGNOFF_LOGS)/part_$$part.log; \
	done; \
	exit $$status

signoff-150: grade-rtl
	@$(MAKE) --no-print-directory signoff-part GRADE=150

signoff-part: gds $(if $(GRADE),,power-sources)
	@mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory signoff-base >$(SIGNOFF_LOG)base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-eco >$(SIGNOFF_LOG)eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory views check-views VIEWS_REVISION=base >$(SIGNOFF_LOG)views_base.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory picture >$(SIGNOFF_LOG)picture.log 2>&1 & picture=$$!; \
	status=0; \
	for job in base:$$base eco:$$eco views_base:$$views picture:$$picture; do \
	  if wait $${job#*:}; then echo "signoff part $(PART) $${job%%:*}: passed"; \
	  else echo "signoff part $(PART) $${job%%:*}: FAILED, see $(SIGNOFF_LOG)$${job%%:*}.log"; status=1; fi; \
	done; \
	grep -H "^SIGNOFF \|^CHECK VIEWS\|^eco-check-wires:\|^PASS port_budgets\|^PASS picture\|^FAIL picture" \
	  $(foreach log,base eco views_base picture,$(SIGNOFF_LOG)$(log).log); \
	exit $$status

signoff-base:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/$(PART) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k check-clocks check-final scan-shift xcheck check-antenna-strict || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(FINAL_DB:.odb=.v) || status=1; \
	exit $$status

signoff-eco:
	@status=0; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory views check-views VIEWS_REVISION=eco || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(ECO_FINAL_DB:.odb=.v) || status=1; \
	exit $$status

# SPEED GRADE TARGETS
# make grade-TARGET makes TARGET for the 150 MHz grade. Its RTL is the frozen
# RTL with grade_150/rtl.patch applied, copied again only when either changes.
GRADE_RTL := build/occ_150/rtl
GRADE_PATCH := grade_150/rtl.patch
GRADE_TARGETS := synth floorplan global_place place cts global_route route antenna eco eco2 final gds \
  early early-global check-clocks check-final scan-shift xcheck check-antenna-strict picture picture-netlist \
  eco-route eco-final eco-gds eco-signoff eco-check-wires eco-check-clocks eco-check-pins eco-port-slack \
  eco-port-budgets eco-scan-shift eco-xcheck views check-views late-word
.PHONY: grade-rtl grade-global-route $(addprefix grade-,$(GRADE_TARGETS))

grade-rtl:
	@BUILD_DIR=build/occ_150 $(STAGE) grade_rtl $(GRADE_RTL)/occ.sv $(wildcard rtl/*.sv) $(GRADE_PATCH) scripts/grade_rtl.sh -- \
	  scripts/grade_rtl.sh $(GRADE_PATCH) $(GRADE_RTL)

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: grade-rtl
	@$(MAKE) --no-print-directory $* GRADE=150

grade-global-route: grade-global_route

# FORMAL PROOFS
# Properties that make the grade's surviving mutants 11 and 25 harmless, with
# each property seen failing on a faulty copy. An undecided proof fails.
.PHONY: grade-prove
grade-prove: grade-rtl
	grade_150/prove/run.sh build/occ_150/prove

ifneq ($(GRADE),)
synth picture picture-netlist late-word: grade-rtl
endif

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

# ECO REVISION
include eco/eco.mk

# HAND-OFF VIEWS
include flow/views.mk

# LATE CONFIGURATION WORD, FUNCTIONAL ECO
include eco/fix.mk

# SPARE CELLS AND THE METAL-ONLY PROCEDURE
include eco/spare.mk
include eco/metal.mk

# RELOAD AFTER A WAIT, METAL-ONLY FIX
include eco/reload.mk
