# SPARE CELLS
# Each fixed layout gets one cluster of spare cells for every 200 x 200 um tile
# of the core in one all-layer round on its final database (eco/spare.tcl), and
# the round's antenna session after it. Without GRADE the targets serve the
# 133 MHz part (occ_spare, occ_eco_spare), with GRADE=150 the grade
# (occ_150_spare, occ_150_eco_spare).
SPARE_BUILD_DIR := build/$(PART)_spare
SPARE_ECO_BUILD_DIR := build/$(PART)_eco_spare
SPARE_EDITS := eco/spare.tcl
SPARE_ANTENNA_EDITS := eco/spare_antenna.tcl
SPARE_SCRIPTS := flow/eco.tcl flow/macro_pins.tcl $(SPARE_EDITS) eco/held_route.tcl $(OPEN_SCRIPTS)
SPARE_CORES ?= 4
SPARE_OPENROAD := openroad -no_init -threads $(SPARE_CORES) -exit
FIX_START_DB := $(FIX_BUILD_DIR)/final/occ.odb
FIX_ECO_START_DB := $(FIX_ECO_BUILD_DIR)/final/occ.odb

.PHONY: spare-route spare-final spare-gds spare-eco-route spare-eco-final spare-eco-gds

# In the 133 MHz ECO revision the antenna rounds inside a session left nets whose
# guides miss a driver pin even after a global route, and the router stopped on
# them (DRT-0218), while the repair ahead of a session's first route did not. The
# 133 MHz layouts' antenna session therefore makes no round, and a second session
# repairs what the first leaves. The grade's layouts were built with the rounds.
ifeq ($(GRADE),)
SPARE_ANTENNA_ROUNDS := ECO_ANTENNA_ROUNDS=0
SPARE_ROUTED := spare_antenna2.odb
else
SPARE_ANTENNA_ROUNDS :=
SPARE_ROUTED := spare_antenna.odb
endif
SPARE_SECOND_SESSION = $(if $(filter spare_antenna2.odb,$(SPARE_ROUTED)),@BUILD_DIR=$(1) $(STAGE) spare_antenna2 $(1)/spare_antenna2.odb \
	  $(1)/spare_antenna.odb $(SPARE_ANTENNA_EDITS) $(SPARE_SCRIPTS) $(3) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(1)/spare_antenna.odb ECO_OUTPUT_DB=$(1)/spare_antenna2.odb \
	  ECO_SDC=$(2) ECO_EDITS=$(SPARE_ANTENNA_EDITS) ECO_ANTENNA_ROUNDS=0 $(SPARE_OPENROAD) flow/eco.tcl)

# ROUNDS
# The base's round times against the flow SDC, the ECO revision's against its
# own, each reading the SPEF ahead of the SDC as sign-off does. The antenna
# session also routes again the nets of any marker that the round's router left.
spare-route: fix-final
	@BUILD_DIR=$(SPARE_BUILD_DIR) $(STAGE) spare $(SPARE_BUILD_DIR)/spare.odb $(FIX_START_DB) $(SPARE_SCRIPTS) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(FIX_START_DB) ECO_OUTPUT_DB=$(SPARE_BUILD_DIR)/spare.odb \
	  ECO_SDC=$(SDC) ECO_EDITS=$(SPARE_EDITS) ECO_ANTENNA_ROUNDS=0 $(SPARE_OPENROAD) flow/eco.tcl
	@BUILD_DIR=$(SPARE_BUILD_DIR) $(STAGE) spare_antenna $(SPARE_BUILD_DIR)/spare_antenna.odb $(SPARE_BUILD_DIR)/spare.odb $(SPARE_BUILD_DIR)/reports/spare.route_drc.rpt $(SPARE_ANTENNA_EDITS) $(SPARE_SCRIPTS) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(SPARE_BUILD_DIR)/spare.odb ECO_OUTPUT_DB=$(SPARE_BUILD_DIR)/spare_antenna.odb \
	  ECO_MARKERS=$(SPARE_BUILD_DIR)/reports/spare.route_drc.rpt ECO_SDC=$(SDC) ECO_EDITS=$(SPARE_ANTENNA_EDITS) $(SPARE_ANTENNA_ROUNDS) $(SPARE_OPENROAD) flow/eco.tcl
	$(call SPARE_SECOND_SESSION,$(SPARE_BUILD_DIR),$(SDC),)

spare-final: spare-route
	@BUILD_DIR=$(SPARE_BUILD_DIR) $(STAGE) final $(SPARE_BUILD_DIR)/final/occ.odb $(SPARE_BUILD_DIR)/$(SPARE_ROUTED) flow/final.tcl $(OPEN_SCRIPTS) -- \
	  env $(PERIOD_SETTING) FINAL_INPUT_DB=$(SPARE_BUILD_DIR)/$(SPARE_ROUTED) $(SPARE_OPENROAD) flow/final.tcl

spare-gds: spare-final
	@BUILD_DIR=$(SPARE_BUILD_DIR) $(STAGE) gds $(SPARE_BUILD_DIR)/final/occ.gds $(SPARE_BUILD_DIR)/final/occ.odb flow/stream.sh -- \
	  env BUILD_DIR=$(SPARE_BUILD_DIR) $(PERIOD_SETTING) flow/stream.sh

spare-eco-route: fix-eco-final eco-sdc
	@BUILD_DIR=$(SPARE_ECO_BUILD_DIR) $(STAGE) spare $(SPARE_ECO_BUILD_DIR)/spare.odb $(FIX_ECO_START_DB) $(SPARE_SCRIPTS) $(ECO_SDC) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(FIX_ECO_START_DB) ECO_OUTPUT_DB=$(SPARE_ECO_BUILD_DIR)/spare.odb \
	  ECO_SDC=$(ECO_SDC) ECO_EDITS=$(SPARE_EDITS) ECO_ANTENNA_ROUNDS=0 $(SPARE_OPENROAD) flow/eco.tcl
	@BUILD_DIR=$(SPARE_ECO_BUILD_DIR) $(STAGE) spare_antenna $(SPARE_ECO_BUILD_DIR)/spare_antenna.odb $(SPARE_ECO_BUILD_DIR)/spare.odb $(SPARE_ECO_BUILD_DIR)/reports/spare.route_drc.rpt $(SPARE_ANTENNA_EDITS) $(SPARE_SCRIPTS) $(ECO_SDC) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_INPUT_DB=$(SPARE_ECO_BUILD_DIR)/spare.odb ECO_OUTPUT_DB=$(SPARE_ECO_BUILD_DIR)/spare_antenna.odb \
	  ECO_MARKERS=$(SPARE_ECO_BUILD_DIR)/reports/spare.route_drc.rpt ECO_SDC=$(ECO_SDC) ECO_EDITS=$(SPARE_ANTENNA_EDITS) $(SPARE_ANTENNA_ROUNDS) $(SPARE_OPENROAD) flow/eco.tcl
	$(call SPARE_SECOND_SESSION,$(SPARE_ECO_BUILD_DIR),$(ECO_SDC),$(ECO_SDC))

spare-eco-final: spare-eco-route
	@BUILD_DIR=$(SPARE_ECO_BUILD_DIR) $(STAGE) final $(SPARE_ECO_BUILD_DIR)/final/occ.odb $(SPARE_ECO_BUILD_DIR)/$(SPARE_ROUTED) flow/final.tcl $(OPEN_SCRIPTS) $(ECO_SDC) -- \
	  env $(PERIOD_SETTING) FINAL_INPUT_DB=$(SPARE_ECO_BUILD_DIR)/$(SPARE_ROUTED) FINAL_SDC=$(ECO_SDC) $(SPARE_OPENROAD) flow/final.tcl

spare-eco-gds: spare-eco-final
	@BUILD_DIR=$(SPARE_ECO_BUILD_DIR) $(STAGE) gds $(SPARE_ECO_BUILD_DIR)/final/occ.gds $(SPARE_ECO_BUILD_DIR)/final/occ.odb flow/stream.sh -- \
	  env BUILD_DIR=$(SPARE_ECO_BUILD_DIR) $(PERIOD_SETTING) flow/stream.sh

# START NETLISTS
# The starts must be release 1.2's fixed layouts: their final netlists are
# compared with the checksums in runs/release-netlists.md5.
.PHONY: spare-check-start
spare-check-start: fix-final fix-eco-final
	@grep " $(FIX_BUILD_DIR)/final/occ.v\| $(FIX_ECO_BUILD_DIR)/final/occ.v" runs/release-netlists.md5 | md5sum -c -

# OWN CHECKS
# Kept wires of both sessions, then what sign-off does not measure: the census of
# the spares, fill changed only in the gaps that took a new cell, clocks,
# floorplan, scan shift, the four-state reset run and the stricter antenna deck,
# and for the ECO revision its pins and port slack.
# Every step runs, and the target fails if any failed.
SPARE_CHECK_WIRES = @status=0; \
	for report in $(1)/reports/spare.nets.txt $(1)/reports/spare_antenna.nets.txt \
	    $(if $(filter spare_antenna2.odb,$(SPARE_ROUTED)),$(1)/reports/spare_antenna2.nets.txt); do \
	  test -f $$report || { echo "spare-check-wires: $$report is missing"; status=1; continue; }; \
	  kept=$$(grep -c '^kept_changed ' $$report); \
	  routed=$$(grep -vc '^kept_changed ' $$report); \
	  echo "spare-check-wires: $$kept kept nets with changed wires, $$routed nets routed, in $$report"; \
	  grep '^kept_changed ' $$report | head -20; \
	  test $$kept -eq 0 || status=1; \
	done; \
	exit $$status

.PHONY: spare-check-wires spare-eco-check-wires spare-census spare-eco-census spare-own-checks spare-eco-own-checks \
  spare-views spare-eco-views spare-signoff spare-eco-signoff spare-picture-gds spare-eco-picture-gds signoff-spare-part
spare-check-wires: spare-route
	$(call SPARE_CHECK_WIRES,$(SPARE_BUILD_DIR))

spare-eco-check-wires: spare-eco-route
	$(call SPARE_CHECK_WIRES,$(SPARE_ECO_BUILD_DIR))

spare-census: spare-final
	SPARE_DB=$(SPARE_BUILD_DIR)/final/occ.odb SPARE_OUT=$(SPARE_BUILD_DIR)/census $(OPENROAD) scripts/spare_census.tcl

spare-eco-census: spare-eco-final
	SPARE_DB=$(SPARE_ECO_BUILD_DIR)/final/occ.odb SPARE_OUT=$(SPARE_ECO_BUILD_DIR)/census $(OPENROAD) scripts/spare_census.tcl

spare-own-checks: spare-gds
	@status=0; \
	python3 eco/frozen_except.py --check --name $(PART)_spare || status=1; \
	$(MAKE) --no-print-directory spare-check-wires || status=1; \
	$(MAKE) --no-print-directory spare-census || status=1; \
	python3 scripts/fill_changes.py $(FIX_BUILD_DIR)/final/occ.def $(SPARE_BUILD_DIR)/final/occ.def || status=1; \
	CHECK_DB=$(SPARE_BUILD_DIR)/final/occ.odb $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_DB=$(SPARE_BUILD_DIR)/final/occ.odb CHECK_NETLIST=$(FIX_SYNTH) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	BUILD_DIR=$(SPARE_BUILD_DIR) scripts/scan_shift.sh $(SPARE_BUILD_DIR)/final/occ.v || status=1; \
	BUILD_DIR=$(SPARE_BUILD_DIR) scripts/xcheck.sh $(SPARE_BUILD_DIR)/final/occ.v || status=1; \
	scripts/check_antenna_strict.sh $(SPARE_BUILD_DIR)/final/occ.gds $(SPARE_BUILD_DIR)/antenna_strict || status=1; \
	exit $$status

spare-eco-own-checks: spare-eco-gds
	@status=0; \
	python3 eco/frozen_except.py --check --name $(PART)_eco_spare || status=1; \
	$(MAKE) --no-print-directory spare-eco-check-wires || status=1; \
	$(MAKE) --no-print-directory spare-eco-census || status=1; \
	python3 scripts/fill_changes.py $(FIX_ECO_BUILD_DIR)/final/occ.def $(SPARE_ECO_BUILD_DIR)/final/occ.def || status=1; \
	CHECK_DB=$(SPARE_ECO_BUILD_DIR)/final/occ.odb $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_DB=$(SPARE_ECO_BUILD_DIR)/final/occ.odb CHECK_BASE_DB=$(FINAL_DB) $(OPENROAD) scripts/check_eco_pins.tcl || status=1; \
	PORT_DB=$(SPARE_ECO_BUILD_DIR)/final/occ.odb PORT_SPEF=$(SPARE_ECO_BUILD_DIR)/final/occ.spef \
	  PORT_WORK=$(SPARE_ECO_BUILD_DIR)/port_slack $(OPENROAD) eco/port_slack.tcl || status=1; \
	PORT_NETLIST=$(FIX_SYNTH) PORT_SDC=eco/func.sdc $(PORT_BUDGETS) || status=1; \
	BUILD_DIR=$(SPARE_ECO_BUILD_DIR) scripts/scan_shift.sh $(SPARE_ECO_BUILD_DIR)/final/occ.v || status=1; \
	BUILD_DIR=$(SPARE_ECO_BUILD_DIR) scripts/xcheck.sh $(SPARE_ECO_BUILD_DIR)/final/occ.v || status=1; \
	scripts/check_antenna_strict.sh $(SPARE_ECO_BUILD_DIR)/final/occ.gds $(SPARE_ECO_BUILD_DIR)/antenna_strict || status=1; \
	exit $$status

# The own checks must still fail on a functional flop taken off its chain and on
# a used-looking spare off every chain (tests/cases/spare_checks), on the base.
.PHONY: spare-check-cases
spare-check-cases: spare-final
	BUILD_DIR=$(SPARE_BUILD_DIR) tests/cases/spare_checks/run.sh $(SPARE_BUILD_DIR)/final/occ.odb $(SPARE_BUILD_DIR)/final/occ.v $(FIX_SYNTH)

# Hand-off views of each spare layout, in build/views/NAME.
spare-views: spare-gds
	@$(MAKE) --no-print-directory views check-views VIEWS_REVISION=base VIEWS_SOURCE=$(SPARE_BUILD_DIR)/final \
	  VIEWS_DIR=build/views/$(PART)_spare

spare-eco-views: spare-eco-gds
	@$(MAKE) --no-print-directory views check-views VIEWS_REVISION=eco VIEWS_SOURCE=$(SPARE_ECO_BUILD_DIR)/final \
	  VIEWS_DIR=build/views/$(PART)_eco_spare

# The routed GDS with the spares marked.
SPARE_PICTURE = PICTURE_GDS=$(1)/final/occ.gds PICTURE_DEF=$(1)/final/occ.def PICTURE_CELLS=$(1)/reports/spare.cells.txt \
	  PICTURE_MARK_UM=5 PICTURE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp PICTURE_PNG=$(1)/routed.png klayout -zz -r eco/picture_fix.py
spare-picture-gds: spare-gds
	$(call SPARE_PICTURE,$(SPARE_BUILD_DIR))

spare-eco-picture-gds: spare-eco-gds
	$(call SPARE_PICTURE,$(SPARE_ECO_BUILD_DIR))

SPARE_SIGNOFF_CORES ?= 4
spare-signoff: spare-gds
	@status=0; \
	signoff run signoff/$(PART)_spare.toml -j $(SPARE_SIGNOFF_CORES) --out build/signoff/$(PART)_spare $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k spare-own-checks spare-check-cases spare-views spare-picture-gds || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(SPARE_BUILD_DIR)/final/occ.v RTL_FILES="$(FIX_RTL_FILES)" || status=1; \
	exit $$status

spare-eco-signoff: spare-eco-gds
	@status=0; \
	signoff run signoff/$(PART)_eco_spare.toml -j $(SPARE_SIGNOFF_CORES) --out build/signoff/$(PART)_eco_spare $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k spare-eco-own-checks spare-eco-views spare-eco-picture-gds || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(SPARE_ECO_BUILD_DIR)/final/occ.v RTL_FILES="$(FIX_RTL_FILES)" || status=1; \
	exit $$status

# One grade's part: the starts are checked against release 1.2, and the two
# spare layouts' sign-offs run side by side, each with its log in
# build/signoff/logs (NAME_spare.log and NAME_eco_spare.log).
signoff-spare-part: spare-gds spare-eco-gds spare-check-start
	@mkdir -p $(SIGNOFF_LOGS); \
	for job in $(PART)_spare:spare-signoff $(PART)_eco_spare:spare-eco-signoff; do \
	  $(MAKE) --no-print-directory $${job#*:} >$(SIGNOFF_LOGS)/$${job%%:*}.log 2>&1 & \
	  eval "pid_$${job%%:*}=$$!"; \
	done; \
	status=0; \
	for name in $(PART)_spare $(PART)_eco_spare; do \
	  eval "pid=\$$pid_$$name"; \
	  if wait $$pid; then echo "signoff part $$name: passed"; \
	  else echo "signoff part $$name: FAILED, see $(SIGNOFF_LOGS)/$$name.log"; status=1; fi; \
	done; \
	grep -H "^SIGNOFF \|^CHECK VIEWS\|^spare-check-wires:\|^PASS \|^FAIL \|^PASS port_budgets\|^picture_fix" \
	  $(SIGNOFF_LOGS)/$(PART)_spare.log $(SIGNOFF_LOGS)/$(PART)_eco_spare.log; \
	exit $$status

# BOTH GRADES
# make signoff builds the start layouts of both grades, the four fixed layouts of
# release 1.2, the four spare layouts and the four reload layouts, and signs off
# the reload layouts with their own checks, views and pictures. The 133 MHz part
# (make signoff-reload-part) and the grade's (make grade-signoff-reload-part) run
# one after the other, since each runs two sign-offs at once and four took more
# than the machine's memory. Each part's log, with its start and end times, is
# build/signoff/logs/part_occ_reload.log or part_occ_150_reload.log. From a clean
# checkout each part also runs on its own.
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	status=0; \
	for part in occ_reload:signoff-reload-part occ_150_reload:grade-signoff-reload-part; do \
	  ( date -u +"part $${part%%:*} start %FT%TZ"; \
	    $(MAKE) --no-print-directory $${part#*:}; rc=$$?; \
	    date -u +"part $${part%%:*} end %FT%TZ status $$rc"; exit $$rc \
	  ) >$(SIGNOFF_LOGS)/part_$${part%%:*}.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "signoff part $${part%%:*}: passed"; \
	  else echo "signoff part $${part%%:*}: FAILED, see $(SIGNOFF_LOGS)/part_$${part%%:*}.log"; status=1; fi; \
	done; \
	for part in occ_reload occ_150_reload; do \
	  grep -h "^part \|^signoff part \|: OK$$\|FAILED$$" $(SIGNOFF_LOGS)/part_$$part.log; \
	  grep -ho "SIGNOFF [A-Z]* .*" $(SIGNOFF_LOGS)/part_$$part.log; \
	done; \
	exit $$status

# GRADE TARGETS
SPARE_TARGETS := spare-route spare-final spare-gds spare-eco-route spare-eco-final spare-eco-gds spare-check-start \
  spare-check-wires spare-eco-check-wires spare-census spare-eco-census spare-own-checks spare-eco-own-checks \
  spare-views spare-eco-views spare-picture-gds spare-eco-picture-gds spare-signoff spare-eco-signoff signoff-spare-part \
  spare-check-cases
.PHONY: $(addprefix grade-,$(SPARE_TARGETS))
$(addprefix grade-,$(SPARE_TARGETS)): grade-%: grade-rtl
	@$(MAKE) --no-print-directory $* GRADE=150
