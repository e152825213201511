# HAND-OFF VIEWS
# One revision's views from its final database, GDS, netlist and SDC folder.
# The base revision is the default; VIEWS_REVISION=eco takes build/occ_eco/final
# and the revision's SDC in eco/. Every source can be given on its own. With
# GRADE=150 they come from build/occ_150 and build/occ_150_eco, and the SDC reads
# the grade's period from CORE_PERIOD_NS.
VIEWS_REVISION ?= base
ifeq ($(VIEWS_REVISION),eco)
VIEWS_SOURCE ?= $(ECO_BUILD_DIR)/final
VIEWS_SDC_DIR ?= eco
else
VIEWS_SOURCE ?= $(BUILD_DIR)/final
VIEWS_SDC_DIR ?= constraints
endif
VIEWS_DB ?= $(VIEWS_SOURCE)/occ.odb
VIEWS_GDS ?= $(VIEWS_SOURCE)/occ.gds
VIEWS_NETLIST ?= $(VIEWS_SOURCE)/occ.v
VIEWS_DIR ?= build/views/$(if $(GRADE),$(PART)_)$(VIEWS_REVISION)
VIEWS_THREADS ?= 3

VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_LIB_MODE := func
VIEWS_OPENROAD := openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_ENV := VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC_DIR=$(VIEWS_SDC_DIR) VIEWS_REVISION=$(VIEWS_REVISION)
VIEWS_COMMON := flow/settings.tcl flow/views_corners.tcl

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/occ_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(mode).sdc)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/occ_$(corner).lib)
VIEWS_ALL := $(VIEWS_DIR)/occ.gds $(VIEWS_DIR)/occ.v $(VIEWS_DIR)/occ.pg.v $(VIEWS_DIR)/occ.lef \
  $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB)

# Runs a command with its output in the revision's log folder: $(call views_run,NAME,COMMAND)
views_run = @mkdir -p $(VIEWS_DIR)/logs; start=$$(date +%s); \
  if $(2) >$(VIEWS_DIR)/logs/$(1).log 2>&1; then \
    echo "views $(1): done in $$(( $$(date +%s) - start )) s"; \
  else \
    echo "views $(1): FAILED after $$(( $$(date +%s) - start )) s, last lines of $(VIEWS_DIR)/logs/$(1).log" >&2; \
    tail -n 20 $(VIEWS_DIR)/logs/$(1).log >&2; exit 1; \
  fi

.PHONY: views check-views check-views-bad-input
# Each step is a full-design session, and only one runs at a time.
.NOTPARALLEL: views check-views check-views-bad-input

views: $(VIEWS_ALL)

# COPIES
$(VIEWS_DIR)/occ.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/occ.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# LAYOUT VIEWS
# Extraction, the SPEF of each corner, the netlist with supply pins and the LEF abstract.
$(VIEWS_DIR)/occ.lef $(VIEWS_DIR)/occ.pg.v $(VIEWS_SPEF) &: $(VIEWS_DB) flow/views.tcl $(VIEWS_COMMON)
	$(call views_run,layout,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl)

# MODE CONSTRAINTS
# A grade's design file holds its period, so a change of period writes its mode
# constraints again.
$(VIEWS_DIR)/sdc/%.sdc $(VIEWS_DIR)/work/%.model.sdc: $(VIEWS_SDC_DIR)/%.sdc $(wildcard $(VIEWS_SDC_DIR)/*.sdc) \
    $(if $(GRADE),$(DESIGN_FILE)) $(VIEWS_SPEF) flow/views_sdc.tcl $(VIEWS_COMMON)
	$(call views_run,sdc_$*,$(VIEWS_ENV) VIEWS_MODE=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl)

# TIMING VIEWS
# One session for each corner, from the main mode's constraints.
$(VIEWS_DIR)/lib/occ_%.lib: $(VIEWS_DIR)/spef/occ_%.spef $(VIEWS_DIR)/work/$(VIEWS_LIB_MODE).model.sdc \
    flow/views_liberty.tcl $(VIEWS_COMMON)
	$(call views_run,liberty_$*,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODE=$(VIEWS_LIB_MODE) $(VIEWS_OPENROAD) flow/views_liberty.tcl)

# CHECKS
# The LEF and every Liberty view read back by OpenROAD, each mode's SDC read by
# OpenSTA on the netlist and SPEF, then at each corner the netlist, SPEF and
# Liberty view read by OpenSTA and the view's port arcs compared with the
# block's own timing. Every step runs, and any failure fails.
VIEWS_CHECK_ENV = $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode CHECK_OUT=$(VIEWS_DIR)/check/$$corner.ref
check-views: views
	@mkdir -p $(VIEWS_DIR)/check $(VIEWS_DIR)/logs; status=0; \
	$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_readback.tcl >$(VIEWS_DIR)/logs/readback.log 2>&1 || status=1; \
	grep -E '^(FAIL|VIEWS READBACK)' $(VIEWS_DIR)/logs/readback.log || { echo "readback: no verdict"; status=1; }; \
	corner=slow_1p08V_125C; \
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_CHECK_ENV) CHECK_STEP=sdc sta -no_init -exit scripts/check_views.tcl >$(VIEWS_DIR)/logs/check_sdc_$$mode.log 2>&1 \
	    || { echo "sdc/$$mode.sdc: FAILED, see $(VIEWS_DIR)/logs/check_sdc_$$mode.log"; status=1; }; \
	  grep '^check_views: sdc/' $(VIEWS_DIR)/logs/check_sdc_$$mode.log; \
	done; \
	mode=$(VIEWS_LIB_MODE); \
	for corner in $(VIEWS_CORNERS); do \
	  rm -f $(VIEWS_DIR)/check/$$corner.ref; \
	  $(VIEWS_CHECK_ENV) CHECK_STEP=arcs sta -no_init -exit scripts/check_views.tcl >$(VIEWS_DIR)/logs/check_$$corner.log 2>&1 \
	    || { echo "check_views.tcl $$corner: FAILED, see $(VIEWS_DIR)/logs/check_$$corner.log"; status=1; }; \
	  python3 scripts/check_views.py $(VIEWS_DIR)/lib/occ_$$corner.lib $(VIEWS_DIR)/check/$$corner.ref \
	    >$(VIEWS_DIR)/check/$$corner.txt 2>&1 || status=1; \
	  cat $(VIEWS_DIR)/check/$$corner.txt; \
	done; \
	exit $$status

# BAD INPUTS
# Each check must fail on a bad input: the comparison on a slow view whose
# req_strobe setup arc is 50 ps too large, the readback on the base LEF checked
# against the ECO edges, and the SDC step on a mode SDC naming a missing port.
VIEWS_BAD := $(VIEWS_DIR)/check/bad
check-views-bad-input:
	@test -f $(VIEWS_DIR)/check/slow_1p08V_125C.ref || { echo "bad inputs: run make check-views first"; exit 1; }; \
	mkdir -p $(VIEWS_BAD)/sdc; status=0; \
	awk 'index($$0, "pin(\"req_strobe\")") { pin = 1 } \
	  pin && /timing_type : setup_rising/ { arc = 1 } \
	  arc && /values\(/ { split($$0, parts, "\""); sub(/"[^"]*"/, sprintf("\"%.5f\"", parts[2] + 0.05)); arc = 0; pin = 0; changed++ } \
	  { print } END { exit changed != 1 }' $(VIEWS_DIR)/lib/occ_slow_1p08V_125C.lib >$(VIEWS_BAD)/occ_slow_1p08V_125C.lib \
	  || { echo "bad input: the req_strobe setup arc was not altered"; exit 1; }; \
	diff $(VIEWS_DIR)/lib/occ_slow_1p08V_125C.lib $(VIEWS_BAD)/occ_slow_1p08V_125C.lib; \
	python3 scripts/check_views.py $(VIEWS_BAD)/occ_slow_1p08V_125C.lib $(VIEWS_DIR)/check/slow_1p08V_125C.ref \
	  >$(VIEWS_BAD)/compare.txt 2>&1 && status=1; \
	grep -E '^(FAIL|CHECK VIEWS)' $(VIEWS_BAD)/compare.txt; \
	grep -q '^FAIL setup req_strobe rise' $(VIEWS_BAD)/compare.txt || status=1; \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_REVISION=eco $(VIEWS_OPENROAD) flow/views_readback.tcl >$(VIEWS_BAD)/readback.log 2>&1 && status=1; \
	grep -E '^(FAIL|VIEWS READBACK)' $(VIEWS_BAD)/readback.log | sed -n '1,3p;$$p'; \
	grep -q '^FAIL pin res_valid .* is not on the south_east edge' $(VIEWS_BAD)/readback.log || status=1; \
	ln -sfn $(abspath $(VIEWS_DIR))/occ.v $(VIEWS_BAD)/occ.v; \
	ln -sfn $(abspath $(VIEWS_DIR))/spef $(VIEWS_BAD)/spef; \
	{ cat $(VIEWS_DIR)/sdc/func.sdc; echo 'set_input_delay 1.0 -clock clk_core [get_ports no_such_port]'; } >$(VIEWS_BAD)/sdc/func.sdc; \
	VIEWS_DIR=$(VIEWS_BAD) VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=func CHECK_STEP=sdc CHECK_OUT=/dev/null \
	  sta -no_init -exit scripts/check_views.tcl >$(VIEWS_BAD)/sdc.log 2>&1 && status=1; \
	grep -E 'no_such_port|^Error' $(VIEWS_BAD)/sdc.log; \
	grep -q 'messages while reading sdc/func.sdc' $(VIEWS_BAD)/sdc.log || status=1; \
	if [ $$status -eq 0 ]; then echo "bad inputs: every check failed as it should"; \
	else echo "bad inputs: a check passed a bad input or failed for another reason"; fi; \
	exit $$status
