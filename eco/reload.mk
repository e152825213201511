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

# ROUNDS
# The change goes into each revision's spare layout with every other wire held.
# Each cluster has one spare flop, so the five flops of a loader's counter come
# from five clusters, and the reach is that of the census's largest distance.
RELOAD_CHANGE := eco/reload$(if $(GRADE),_$(GRADE)).change
RELOAD_PARSED := $(RELOAD_BUILD_DIR)/change.tcl
RELOAD_REACH := 400
RELOAD_CORES ?= 4
RELOAD_OPENROAD := openroad -no_init -threads $(RELOAD_CORES) -exit
RELOAD_SCRIPTS := flow/eco.tcl flow/macro_pins.tcl eco/metal.tcl eco/held_route.tcl $(OPEN_SCRIPTS)
RELOAD_BASE_SDC := constraints/func.sdc constraints/shift.sdc
RELOAD_ECO_SDC := eco/func.sdc eco/shift.sdc

.PHONY: reload-change reload-route reload-final reload-gds reload-eco-route reload-eco-final reload-eco-gds

reload-change:
	@BUILD_DIR=$(RELOAD_BUILD_DIR) $(STAGE) reload_change $(RELOAD_PARSED) $(RELOAD_CHANGE) eco/change.py -- \
	  python3 eco/change.py $(RELOAD_CHANGE) --tcl $(RELOAD_PARSED)

# $(1) build folder, $(2) start folder, $(3) func and shift SDC
# In the grade, u_loader_prev/stage_rows[6] is no chain place: its Q net, routed
# again for a counter flop's scan input, ran beside net9768 and took the slew at
# u_fbuf_cur_0/u_sram/A_DIN[26] from 0.5946 to 0.6012 ns against the SRAM's 0.5952.
RELOAD_CHAIN := $(if $(GRADE),METAL_CHAIN_AVOID='u_loader_prev/stage_rows\[6\]*')
# In the grade's ECO revision the spares of cluster x05y06 are not taken. With
# three of them taken, the round's router and the second session's both wired
# the cluster's tie net spare_x05y06_low so that the extracted network had two
# pieces (sign-off parasitics failed), although LVS found it whole. The base
# took the same three spares and its tie net extracted whole.
RELOAD_SPARE_AVOID = $(if $(and $(GRADE),$(findstring _eco_,$(1))),METAL_SPARE_AVOID='spare_x05y06_*')
RELOAD_ROUND = @BUILD_DIR=$(1) $(STAGE) metal $(1)/metal.odb $(2)/occ.odb $(RELOAD_PARSED) $(RELOAD_SCRIPTS) $(3) -- \
	  env $(PERIOD_SETTING) $(RELOAD_CHAIN) $(call RELOAD_SPARE_AVOID,$(1)) ECO_SPEF_FIRST=1 ECO_ANTENNA_ROUNDS=0 ECO_SDC=$(word 1,$(3)) METAL_SHIFT_SDC=$(word 2,$(3)) \
	  ECO_EDITS=eco/metal.tcl ECO_SPARE_REACH=$(RELOAD_REACH) METAL_CHANGE=$(RELOAD_PARSED) METAL_DIODE_SESSION=1 ECO_INPUT_DB=$(2)/occ.odb \
	  ECO_OUTPUT_DB=$(1)/metal.odb $(RELOAD_OPENROAD) flow/eco.tcl

# A second session routes the nets of the spare diodes that the round took,
# both nets of every marker that its router left, shorts with held wires among
# them, and every net whose extracted network leaves its pins in pieces, with no
# antenna round and no antenna repair, since a diode cell would not be
# metal-only. No marker, no antenna violation, no cell change and no net in
# pieces may remain after it. The grade's ECO revision left the tie net
# spare_x05y06_low in two pieces, joined in the layout by a via on the middle of
# a Metal2 wire, which sign-off's parasitics check failed.
# $(1) build folder, $(2) func and shift SDC
RELOAD_MARKERS = @cat $(1)/reports/metal.route_drc.rpt $(1)/reports/metal.diode_nets.rpt >$(1)/reports/metal.reroute.rpt; \
	python3 eco/spef_pieces.py --markers $(1)/reports/metal.after.spef >>$(1)/reports/metal.reroute.rpt || exit 1; \
	BUILD_DIR=$(1) $(STAGE) metal_markers $(1)/metal_markers.odb $(1)/metal.odb $(1)/reports/metal.reroute.rpt \
	  eco/metal_markers.tcl eco/spare_antenna.tcl $(RELOAD_SCRIPTS) $(2) -- \
	  env $(PERIOD_SETTING) ECO_SPEF_FIRST=1 ECO_ANTENNA_ROUNDS=0 ECO_SDC=$(word 1,$(2)) ECO_EDITS=eco/metal_markers.tcl \
	  ECO_MARKERS=$(1)/reports/metal.reroute.rpt ECO_INPUT_DB=$(1)/metal.odb ECO_OUTPUT_DB=$(1)/metal_markers.odb \
	  $(RELOAD_OPENROAD) flow/eco.tcl || exit 1; \
	before=$$(grep -c '^violation type' $(1)/reports/metal.route_drc.rpt); \
	diodes=$$(grep -c '^violation type: Antenna diode' $(1)/reports/metal.diode_nets.rpt); \
	over=$$(grep -c '^violation type: Over diode' $(1)/reports/metal.diode_nets.rpt); \
	markers=$$(grep -c '^violation type' $(1)/reports/metal_markers.route_drc.rpt); \
	antennas=$$(grep -c VIOLATED $(1)/reports/metal_markers.antenna_0.rpt); \
	cells=$$(grep -c . $(1)/reports/metal_markers.cells.txt); \
	split=$$(grep -c '^violation type: Net in pieces' $(1)/reports/metal.reroute.rpt); \
	python3 eco/spef_pieces.py $(1)/reports/metal_markers.after.spef >$(1)/reports/metal_markers.pieces.txt; pieces=$$?; \
	echo "reload markers: $$before after the round, $$diodes diode nets, $$over nets over diodes and $$split nets in pieces; $$markers markers, $$antennas antenna violations and $$cells cells added, resized, moved or removed after the second session, $$(tail -n 1 $(1)/reports/metal_markers.pieces.txt)"; \
	test "$$markers" = 0 -a "$$antennas" = 0 -a "$$cells" = 0 -a "$$pieces" = 0

reload-route: spare-final reload-change
	$(call RELOAD_ROUND,$(RELOAD_BUILD_DIR),$(SPARE_BUILD_DIR)/final,$(RELOAD_BASE_SDC))
	$(call RELOAD_MARKERS,$(RELOAD_BUILD_DIR),$(RELOAD_BASE_SDC))

reload-final: reload-route
	@BUILD_DIR=$(RELOAD_BUILD_DIR) $(STAGE) final $(RELOAD_BUILD_DIR)/final/occ.odb $(RELOAD_BUILD_DIR)/metal_markers.odb flow/final.tcl $(OPEN_SCRIPTS) -- \
	  env $(PERIOD_SETTING) FINAL_INPUT_DB=$(RELOAD_BUILD_DIR)/metal_markers.odb $(RELOAD_OPENROAD) flow/final.tcl

reload-gds: reload-final
	@BUILD_DIR=$(RELOAD_BUILD_DIR) $(STAGE) gds $(RELOAD_BUILD_DIR)/final/occ.gds $(RELOAD_BUILD_DIR)/final/occ.odb flow/stream.sh -- \
	  env BUILD_DIR=$(RELOAD_BUILD_DIR) $(PERIOD_SETTING) flow/stream.sh

reload-eco-route: spare-eco-final reload-change
	$(call RELOAD_ROUND,$(RELOAD_ECO_BUILD_DIR),$(SPARE_ECO_BUILD_DIR)/final,$(RELOAD_ECO_SDC))
	$(call RELOAD_MARKERS,$(RELOAD_ECO_BUILD_DIR),$(RELOAD_ECO_SDC))

reload-eco-final: reload-eco-route
	@BUILD_DIR=$(RELOAD_ECO_BUILD_DIR) $(STAGE) final $(RELOAD_ECO_BUILD_DIR)/final/occ.odb $(RELOAD_ECO_BUILD_DIR)/metal_markers.odb flow/final.tcl $(OPEN_SCRIPTS) $(ECO_SDC) -- \
	  env $(PERIOD_SETTING) FINAL_INPUT_DB=$(RELOAD_ECO_BUILD_DIR)/metal_markers.odb FINAL_SDC=$(ECO_SDC) $(RELOAD_OPENROAD) flow/final.tcl

reload-eco-gds: reload-eco-final
	@BUILD_DIR=$(RELOAD_ECO_BUILD_DIR) $(STAGE) gds $(RELOAD_ECO_BUILD_DIR)/final/occ.gds $(RELOAD_ECO_BUILD_DIR)/final/occ.odb flow/stream.sh -- \
	  env BUILD_DIR=$(RELOAD_ECO_BUILD_DIR) $(PERIOD_SETTING) flow/stream.sh

# OWN CHECKS
# What sign-off does not measure: kept wires, setup, hold and slew before and
# after the change in both modes, the trunk's coupling, fill equal to the start's, clocks,
# floorplan or pin map and port budgets, scan shift with the counter flops on
# their chains, the four-state reset run and the stricter antenna deck. Every
# step runs, and the target fails if any failed.
# $(1) build folder, $(2) start folder, $(3) func and shift SDC
RELOAD_TIMING = @env $(PERIOD_SETTING) BUILD_DIR=$(1) METAL_FUNC_SDC=$(word 1,$(3)) METAL_SHIFT_SDC=$(word 2,$(3)) \
	  METAL_FIGURES_DB=$(2)/occ.odb METAL_FIGURES_SPEF=$(2)/occ.spef METAL_FIGURES_OUT=$(1)/reports/metal_start.figures \
	  $(RELOAD_OPENROAD) eco/metal.tcl >$(1)/logs/metal_timing_start.log 2>&1 \
	  || { tail -20 $(1)/logs/metal_timing_start.log; exit 1; }; \
	env $(PERIOD_SETTING) BUILD_DIR=$(1) METAL_FUNC_SDC=$(word 1,$(3)) METAL_SHIFT_SDC=$(word 2,$(3)) \
	  METAL_FIGURES_DB=$(1)/final/occ.odb METAL_FIGURES_SPEF=$(1)/final/occ.spef METAL_FIGURES_OUT=$(1)/reports/metal_final.figures \
	  METAL_FIGURES_BEFORE=$(1)/reports/metal_start.figures METAL_FIGURES_BEFORE_DB=$(2)/occ.odb \
	  METAL_TABLE=$(1)/reports/metal_timing.txt \
	  $(RELOAD_OPENROAD) eco/metal.tcl >$(1)/logs/metal_timing_final.log 2>&1 \
	  || { tail -20 $(1)/logs/metal_timing_final.log; exit 1; }; \
	cat $(1)/reports/metal_timing.txt

RELOAD_CHECK_WIRES = @status=0; \
	for report in $(1)/reports/metal.nets.txt $(1)/reports/metal_markers.nets.txt; do \
	  test -f $$report || { echo "reload-check-wires: $$report is missing"; status=1; continue; }; \
	  kept=$$(grep -c '^kept_changed ' $$report); over=$$(grep -c '^over_cell ' $$report); \
	  echo "reload-check-wires: $$kept kept nets with changed wires, $$(grep -vc '^kept_changed ' $$report) nets routed ($$over of them over a taken spare), in $$report"; \
	  grep '^kept_changed ' $$report | head -20; \
	  test $$kept -eq 0 || status=1; \
	done; \
	exit $$status

.PHONY: reload-timing reload-eco-timing reload-check-wires reload-eco-check-wires reload-own-checks reload-eco-own-checks

reload-timing: reload-final
	$(call RELOAD_TIMING,$(RELOAD_BUILD_DIR),$(SPARE_BUILD_DIR)/final,$(RELOAD_BASE_SDC))

reload-eco-timing: reload-eco-final
	$(call RELOAD_TIMING,$(RELOAD_ECO_BUILD_DIR),$(SPARE_ECO_BUILD_DIR)/final,$(RELOAD_ECO_SDC))

reload-check-wires: reload-route
	$(call RELOAD_CHECK_WIRES,$(RELOAD_BUILD_DIR))

reload-eco-check-wires: reload-eco-route
	$(call RELOAD_CHECK_WIRES,$(RELOAD_ECO_BUILD_DIR))

reload-own-checks: reload-gds
	@status=0; \
	$(MAKE) --no-print-directory metal-change-cases || status=1; \
	$(MAKE) --no-print-directory reload-check-wires || status=1; \
	$(MAKE) --no-print-directory reload-timing || status=1; \
	python3 scripts/spef_coupling.py --net clk_core_regs --rows 5 $(SPARE_BUILD_DIR)/final/occ.spef $(RELOAD_BUILD_DIR)/final/occ.spef || status=1; \
	python3 scripts/fill_changes.py $(SPARE_BUILD_DIR)/final/occ.def $(RELOAD_BUILD_DIR)/final/occ.def || status=1; \
	CHECK_DB=$(RELOAD_BUILD_DIR)/final/occ.odb $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_DB=$(RELOAD_BUILD_DIR)/final/occ.odb CHECK_NETLIST=$(FIX_SYNTH) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	BUILD_DIR=$(RELOAD_BUILD_DIR) scripts/scan_shift.sh $(RELOAD_BUILD_DIR)/final/occ.v || status=1; \
	BUILD_DIR=$(RELOAD_BUILD_DIR) scripts/xcheck.sh $(RELOAD_BUILD_DIR)/final/occ.v || status=1; \
	scripts/check_antenna_strict.sh $(RELOAD_BUILD_DIR)/final/occ.gds $(RELOAD_BUILD_DIR)/antenna_strict || status=1; \
	exit $$status

reload-eco-own-checks: reload-eco-gds
	@status=0; \
	$(MAKE) --no-print-directory reload-eco-check-wires || status=1; \
	$(MAKE) --no-print-directory reload-eco-timing || status=1; \
	python3 scripts/spef_coupling.py --net clk_core_regs --rows 5 $(SPARE_ECO_BUILD_DIR)/final/occ.spef $(RELOAD_ECO_BUILD_DIR)/final/occ.spef || status=1; \
	python3 scripts/fill_changes.py $(SPARE_ECO_BUILD_DIR)/final/occ.def $(RELOAD_ECO_BUILD_DIR)/final/occ.def || status=1; \
	CHECK_DB=$(RELOAD_ECO_BUILD_DIR)/final/occ.odb $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_DB=$(RELOAD_ECO_BUILD_DIR)/final/occ.odb CHECK_BASE_DB=$(FINAL_DB) $(OPENROAD) scripts/check_eco_pins.tcl || status=1; \
	PORT_DB=$(RELOAD_ECO_BUILD_DIR)/final/occ.odb PORT_SPEF=$(RELOAD_ECO_BUILD_DIR)/final/occ.spef \
	  PORT_WORK=$(RELOAD_ECO_BUILD_DIR)/port_slack $(OPENROAD) eco/port_slack.tcl || status=1; \
	PORT_NETLIST=$(RELOAD_SYNTH) PORT_SDC=eco/func.sdc $(PORT_BUDGETS) || status=1; \
	BUILD_DIR=$(RELOAD_ECO_BUILD_DIR) scripts/scan_shift.sh $(RELOAD_ECO_BUILD_DIR)/final/occ.v || status=1; \
	BUILD_DIR=$(RELOAD_ECO_BUILD_DIR) scripts/xcheck.sh $(RELOAD_ECO_BUILD_DIR)/final/occ.v || status=1; \
	scripts/check_antenna_strict.sh $(RELOAD_ECO_BUILD_DIR)/final/occ.gds $(RELOAD_ECO_BUILD_DIR)/antenna_strict || status=1; \
	exit $$status

# VIEWS AND PICTURES
# The routed GDS with the spares that the change took marked.
RELOAD_PICTURE = awk '$$3 ~ /^spare_/ {print "added", $$3}' $(1)/reports/metal.metal.txt >$(1)/reports/reload.cells.txt; \
	PICTURE_GDS=$(1)/final/occ.gds PICTURE_DEF=$(1)/final/occ.def PICTURE_CELLS=$(1)/reports/reload.cells.txt \
	  PICTURE_MARK_UM=5 PICTURE_LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp PICTURE_PNG=$(1)/routed.png klayout -zz -r eco/picture_fix.py

.PHONY: reload-views reload-eco-views reload-picture-gds reload-eco-picture-gds

reload-views: reload-gds
	@$(MAKE) --no-print-directory views check-views VIEWS_REVISION=base VIEWS_SOURCE=$(RELOAD_BUILD_DIR)/final \
	  VIEWS_DIR=build/views/$(PART)_reload

reload-eco-views: reload-eco-gds
	@$(MAKE) --no-print-directory views check-views VIEWS_REVISION=eco VIEWS_SOURCE=$(RELOAD_ECO_BUILD_DIR)/final \
	  VIEWS_DIR=build/views/$(PART)_eco_reload

reload-picture-gds: reload-gds
	$(call RELOAD_PICTURE,$(RELOAD_BUILD_DIR))

reload-eco-picture-gds: reload-eco-gds
	$(call RELOAD_PICTURE,$(RELOAD_ECO_BUILD_DIR))

# SIGN-OFF
RELOAD_SIGNOFF_CORES ?= 4
.PHONY: reload-signoff reload-eco-signoff signoff-reload-part

reload-signoff: reload-gds reload-synth
	@status=0; \
	signoff run signoff/$(PART)_reload.toml -j $(RELOAD_SIGNOFF_CORES) --out build/signoff/$(PART)_reload $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k reload-own-checks reload-views reload-picture-gds || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(RELOAD_BUILD_DIR)/final/occ.v RTL_FILES="$(RELOAD_RTL_FILES)" || status=1; \
	exit $$status

reload-eco-signoff: reload-eco-gds reload-synth
	@status=0; \
	signoff run signoff/$(PART)_eco_reload.toml -j $(RELOAD_SIGNOFF_CORES) --out build/signoff/$(PART)_eco_reload $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k reload-eco-own-checks reload-eco-views reload-eco-picture-gds || status=1; \
	$(MAKE) --no-print-directory picture-netlist NETLIST=$(RELOAD_ECO_BUILD_DIR)/final/occ.v RTL_FILES="$(RELOAD_RTL_FILES)" || status=1; \
	exit $$status

# One grade's part: the spare starts are checked against release 1.2's fixed
# netlists, and the two reload layouts' sign-offs run side by side, each with
# its log in build/signoff/logs (NAME_reload.log and NAME_eco_reload.log).
signoff-reload-part: reload-gds reload-eco-gds reload-synth spare-check-start
	@mkdir -p $(SIGNOFF_LOGS); \
	for job in $(PART)_reload:reload-signoff $(PART)_eco_reload:reload-eco-signoff; do \
	  $(MAKE) --no-print-directory $${job#*:} >$(SIGNOFF_LOGS)/$${job%%:*}.log 2>&1 & \
	  eval "pid_$${job%%:*}=$$!"; \
	done; \
	status=0; \
	for name in $(PART)_reload $(PART)_eco_reload; do \
	  eval "pid=\$$pid_$$name"; \
	  if wait $$pid; then echo "signoff part $$name: passed"; \
	  else echo "signoff part $$name: FAILED, see $(SIGNOFF_LOGS)/$$name.log"; status=1; fi; \
	done; \
	grep -H "^SIGNOFF \|^CHECK VIEWS\|^reload-check-wires:\|^PASS \|^FAIL \|^PASS port_budgets\|^picture_fix" \
	  $(SIGNOFF_LOGS)/$(PART)_reload.log $(SIGNOFF_LOGS)/$(PART)_eco_reload.log; \
	exit $$status

# GRADE TARGETS
RELOAD_TARGETS := reload-rtl reload-synth reload-no-pause reload-sweep reload-reach-runs reload-picture reload-function \
  reload-change reload-route reload-final reload-gds reload-eco-route \
  reload-eco-final reload-eco-gds reload-timing reload-eco-timing reload-check-wires reload-eco-check-wires \
  reload-own-checks reload-eco-own-checks reload-views reload-eco-views reload-picture-gds reload-eco-picture-gds \
  reload-signoff reload-eco-signoff signoff-reload-part
.PHONY: $(addprefix grade-,$(RELOAD_TARGETS))
$(addprefix grade-,$(RELOAD_TARGETS)): grade-%: grade-rtl
	@$(MAKE) --no-print-directory $* GRADE=150
