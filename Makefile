SHELL := /bin/bash

# FLOW SETTINGS
export BUILD_DIR := build/occ
export NUM_CORES ?= 8
# Each stage runs at a fixed thread count, so that a rerun repeats it exactly.
PLACE_CORES ?= 6
ROUTE_CORES ?= 12
export REACH ?= $(shell sed -n "s/.*OCC_REACH *= *\([0-9]*\).*/\1/p" rtl/occ_pkg.sv)
export RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

OPENROAD := openroad -no_init -threads $(PLACE_CORES) -exit
ROUTE_OPENROAD := openroad -no_init -threads $(ROUTE_CORES) -exit
STAGE := flow/stage.sh
SDC := constraints/occ.sdc
OPEN_SCRIPTS := flow/open.tcl flow/settings.tcl flow/report.tcl $(SDC)

SYNTH_NETLIST := $(BUILD_DIR)/synth/occ.synth.v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan.odb
GLOBAL_DB := $(BUILD_DIR)/global_place.odb
PLACED_DB := $(BUILD_DIR)/placed.odb

.PHONY: synth floorplan global_place place cts global_route route antenna eco eco2 final gds picture-placed picture-gds ci-flow check-flow check-floorplan check-cases early

# SYNTHESIS
synth:
	@$(STAGE) synth $(SYNTH_NETLIST) $(RTL_FILES) flow/config.mk flow/synth.sh $(SDC) -- \
	  env REACH=$(REACH) flow/synth.sh

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: synth
	@$(STAGE) floorplan $(FLOORPLAN_DB) $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(OPEN_SCRIPTS) -- \
	  $(OPENROAD) flow/floorplan.tcl

# PLACEMENT
global_place: floorplan
	@$(STAGE) global_place $(GLOBAL_DB) $(FLOORPLAN_DB) flow/global_place.tcl flow/scan_stitch.tcl $(OPEN_SCRIPTS) -- \
	  $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) detail_place $(PLACED_DB) $(GLOBAL_DB) flow/detail_place.tcl $(OPEN_SCRIPTS) -- \
	  $(OPENROAD) flow/detail_place.tcl

# CLOCK TREE
CTS_DB := $(BUILD_DIR)/cts.odb
cts: place
	@$(STAGE) cts $(CTS_DB) $(PLACED_DB) flow/cts.tcl $(OPEN_SCRIPTS) -- \
	  $(OPENROAD) flow/cts.tcl

# ROUTING
GLOBAL_ROUTE_DB := $(BUILD_DIR)/global_route.odb
ROUTED_DB := $(BUILD_DIR)/detail_route.odb
global_route: cts
	@$(STAGE) global_route $(GLOBAL_ROUTE_DB) $(CTS_DB) flow/global_route.tcl $(OPEN_SCRIPTS) -- \
	  $(OPENROAD) flow/global_route.tcl

route: global_route
	@$(STAGE) detail_route $(ROUTED_DB) $(GLOBAL_ROUTE_DB) flow/detail_route.tcl $(OPEN_SCRIPTS) -- \
	  $(ROUTE_OPENROAD) flow/detail_route.tcl

# ANTENNA REPAIR
ANTENNA_DB := $(BUILD_DIR)/antenna.odb
antenna: route
	@$(STAGE) antenna $(ANTENNA_DB) $(ROUTED_DB) flow/antenna.tcl $(OPEN_SCRIPTS) -- \
	  $(ROUTE_OPENROAD) flow/antenna.tcl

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
	  env ECO_INPUT_DB=$(ANTENNA_DB) ECO_OUTPUT_DB=$(ECO_DB) ECO_SDC=$(SDC) ECO_MARKERS=$(BUILD_DIR)/reports/route_drc.rpt \
	  ECO_ANTENNA_ROUNDS=0 $(ROUTE_OPENROAD) flow/eco.tcl

eco2: eco
	@$(STAGE) eco2 $(ECO2_DB) $(ECO_DB) $(BUILD_DIR)/reports/eco.route_drc.rpt flow/eco.tcl flow/macro_pins.tcl $(OPEN_SCRIPTS) -- \
	  env ECO_INPUT_DB=$(ECO_DB) ECO_OUTPUT_DB=$(ECO2_DB) ECO_SDC=$(SDC) ECO_MARKERS=$(BUILD_DIR)/reports/eco.route_drc.rpt \
	  $(ROUTE_OPENROAD) flow/eco.tcl

# FINAL VIEWS AND GDS
FINAL_DB := $(BUILD_DIR)/final/occ.odb
FINAL_GDS := $(BUILD_DIR)/final/occ.gds
final: eco2
	@$(STAGE) final $(FINAL_DB) $(ECO2_DB) flow/final.tcl flow/macro_pins.tcl $(OPEN_SCRIPTS) -- \
	  env FINAL_INPUT_DB=$(ECO2_DB) $(ROUTE_OPENROAD) flow/final.tcl

gds: final
	@$(STAGE) gds $(FINAL_GDS) $(FINAL_DB) flow/stream.sh -- \
	  flow/stream.sh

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
	$(OPENROAD) scripts/check_flow.tcl

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

check-cases: place
	scripts/check_cases.sh

early: place
	signoff run signoff/occ.toml --early $(PLACED_DB) --out $(BUILD_DIR)/early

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
.PHONY: picture picture-netlist
picture:
	scripts/picture.sh --frames $(PICTURE_FRAMES)

picture-netlist:
	scripts/picture.sh --frames $(PICTURE_FRAMES) --netlist $(NETLIST)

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
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The static IR drop's feed points follow the final grid.
.PHONY: power-sources
power-sources: final
	SOURCES_DB=$(FINAL_DB) $(OPENROAD) scripts/power_sources.tcl

# The stricter antenna deck sees nets into the SRAMs, whose pins carry no
# antenna values.
.PHONY: check-antenna-strict
check-antenna-strict: gds
	scripts/check_antenna_strict.sh $(FINAL_GDS) $(BUILD_DIR)/antenna_strict

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run. Both revisions
# and their hand-off views are built and checked. The base's sign-off and own
# checks, the ECO revision with its sign-off and views, the base's views and the
# full picture run on the RTL run side by side, each with its log in
# build/signoff/logs. Each revision's part ends with the picture on its final
# netlist.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff/logs
.PHONY: signoff-base signoff-eco
signoff: gds power-sources
	@mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory signoff-base >$(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-eco >$(SIGNOFF_LOGS)/eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory views check-views VIEWS_REVISION=base >$(SIGNOFF_LOGS)/views_base.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory picture >$(SIGNOFF_LOGS)/picture.log 2>&1 & picture=$$!; \
	status=0; \
	for job in base:$$base eco:$$eco views_base:$$views picture:$$picture; do \
	  if wait $${job#*:}; then echo "signoff part $${job%%:*}: passed"; \
	  else echo "signoff part $${job%%:*}: FAILED, see $(SIGNOFF_LOGS)/$${job%%:*}.log"; status=1; fi; \
	done; \
	grep -H "^SIGNOFF \|^CHECK VIEWS\|^eco-check-wires:\|^PASS picture\|^FAIL picture" $(SIGNOFF_LOGS)/*.log; \
	exit $$status

signoff-base:
	@status=0; \
	signoff run signoff/occ.toml -j $(NUM_CORES) --out build/signoff/occ $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k check-clocks check-final scan-shift xcheck check-antenna-strict || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(FINAL_DB:.odb=.v) || status=1; \
	exit $$status

signoff-eco:
	@status=0; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory views check-views VIEWS_REVISION=eco || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(ECO_FINAL_DB:.odb=.v) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

# ECO REVISION
include eco/eco.mk

# HAND-OFF VIEWS
include flow/views.mk
