# ECO REVISION
# The request and result pins move to the south edge under the revision's
# budgets. The round starts from the base's final database and writes the
# revision's antenna-stage database, so that flow/final.tcl and flow/stream.sh
# build its views unchanged under build/occ_eco.
ECO_BUILD_DIR := build/$(PART)_eco
ECO_CONFIG := signoff/$(PART)_eco.toml
ECO_SDC := eco/occ_eco.sdc
ECO_ROUTED_DB := $(ECO_BUILD_DIR)/antenna.odb
ECO_FINAL_DB := $(ECO_BUILD_DIR)/final/occ.odb
ECO_FINAL_GDS := $(ECO_BUILD_DIR)/final/occ.gds
ECO_NETS_REPORT := $(ECO_BUILD_DIR)/reports/antenna.nets.txt
ECO_SCRIPTS := flow/eco.tcl flow/macro_pins.tcl eco/edits.tcl eco/held_route.tcl eco/pins.tcl $(ECO_SDC) eco/func.sdc eco/shift.sdc $(OPEN_SCRIPTS)

.PHONY: eco-sdc eco-route eco-final eco-gds eco-check-wires eco-check-clocks eco-check-pins eco-port-slack eco-port-budgets \
  eco-port-budgets-case eco-scan-shift eco-xcheck eco-signoff

eco-sdc:
	python3 eco/make_sdc.py --check

eco-route: final eco-sdc
	@BUILD_DIR=$(ECO_BUILD_DIR) $(STAGE) eco $(ECO_ROUTED_DB) $(FINAL_DB) $(ECO_SCRIPTS) -- \
	  env $(PERIOD_SETTING) $(ECO_READ_ORDER) ECO_INPUT_DB=$(FINAL_DB) ECO_OUTPUT_DB=$(ECO_ROUTED_DB) ECO_SDC=$(ECO_SDC) ECO_EDITS=eco/edits.tcl \
	  $(ROUTE_OPENROAD) flow/eco.tcl

# The grade's final stage times the revision against its own SDC. The release's
# stays on the base's SDC, as it was built.
ECO_FINAL_INPUTS := flow/final.tcl $(OPEN_SCRIPTS)
ECO_FINAL_ENV := $(PERIOD_ENV)
ifneq ($(GRADE),)
ECO_FINAL_INPUTS += $(ECO_SDC)
ECO_FINAL_ENV := env $(PERIOD_SETTING) FINAL_SDC=$(ECO_SDC)
endif
eco-final: eco-route
	@BUILD_DIR=$(ECO_BUILD_DIR) $(STAGE) final $(ECO_FINAL_DB) $(ECO_ROUTED_DB) $(ECO_FINAL_INPUTS) -- \
	  $(ECO_FINAL_ENV) $(ROUTE_OPENROAD) flow/final.tcl

eco-gds: eco-final
	@BUILD_DIR=$(ECO_BUILD_DIR) $(STAGE) gds $(ECO_FINAL_GDS) $(ECO_FINAL_DB) flow/stream.sh -- \
	  $(PERIOD_ENV) flow/stream.sh

# CHECKS
# The frozen check's except list must name the cells of this round. Every net
# that the round did not route again must keep its wire, and the nets report
# names each one that did not (kept_changed).
eco-check-wires: eco-route
	@test -f $(ECO_NETS_REPORT) || { echo "eco-check-wires: $(ECO_NETS_REPORT) is missing"; exit 1; }
	@kept=$$(grep -c '^kept_changed ' $(ECO_NETS_REPORT)); \
	echo "eco-check-wires: $$kept kept nets with changed wires in $(ECO_NETS_REPORT)"; \
	grep '^kept_changed ' $(ECO_NETS_REPORT) | head -20; \
	test $$kept -eq 0

eco-check-clocks: eco-final
	CHECK_DB=$(ECO_FINAL_DB) $(OPENROAD) scripts/check_clocks.tcl

# The new pin map, the other ports and the outline against the base.
eco-check-pins: eco-final
	CHECK_DB=$(ECO_FINAL_DB) CHECK_BASE_DB=$(FINAL_DB) $(OPENROAD) scripts/check_eco_pins.tcl

# Request and result port slack at each corner under the revision's budgets.
eco-port-slack: eco-final
	PORT_DB=$(ECO_FINAL_DB) PORT_SPEF=$(ECO_BUILD_DIR)/final/occ.spef \
	  PORT_WORK=$(ECO_BUILD_DIR)/port_slack $(OPENROAD) eco/port_slack.tcl

# Scan shift through the nine chains and the four-state reset run on the
# revision's netlist, with their work folders under its build folder.
eco-scan-shift: eco-final
	BUILD_DIR=$(ECO_BUILD_DIR) scripts/scan_shift.sh $(ECO_BUILD_DIR)/final/occ.v

eco-xcheck: eco-final
	BUILD_DIR=$(ECO_BUILD_DIR) scripts/xcheck.sh $(ECO_BUILD_DIR)/final/occ.v

# The request and result delays of the revision's SDC, read by the timer on the
# synthesized netlist. Sign-off binds the locked 3.4 and 3.0 ns entries before the
# revision's own, so only this check fails an SDC below 4.1 and 3.9 ns. The case
# under tests/cases/port_budgets, with the base's delays, must fail it.
PORT_BUDGETS := sta -no_init -exit eco/port_budgets.tcl
PORT_BUDGETS_CASE := tests/cases/port_budgets/func.sdc
eco-port-budgets: synth eco-sdc
	PORT_NETLIST=$(SYNTH_NETLIST) PORT_SDC=eco/func.sdc $(PORT_BUDGETS)

eco-port-budgets-case: synth
	@PORT_NETLIST=$(SYNTH_NETLIST) PORT_SDC=$(PORT_BUDGETS_CASE) $(PORT_BUDGETS) >$(BUILD_DIR)/port_budgets_case.log 2>&1; \
	status=$$?; grep '^FAIL' $(BUILD_DIR)/port_budgets_case.log | sed -n '1,3p;$$p'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL port_budgets: req_strobe rise input delay 3.400 ns' $(BUILD_DIR)/port_budgets_case.log \
	    && grep -q '^FAIL port_budgets: res_valid rise output delay 3.000 ns' $(BUILD_DIR)/port_budgets_case.log; then \
	  echo "PASS $(PORT_BUDGETS_CASE) fails port_budgets on req_strobe and res_valid"; \
	else echo "FAIL $(PORT_BUDGETS_CASE): port_budgets exited $$status without failing both budgets"; exit 1; fi

eco-signoff: eco-gds
	@status=0; \
	python3 eco/frozen_except.py --check $(if $(GRADE),--grade $(GRADE)) || status=1; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --out build/signoff/$(PART)_eco $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k eco-check-wires eco-check-clocks eco-check-pins eco-port-slack eco-port-budgets \
	  eco-scan-shift eco-xcheck || status=1; \
	exit $$status
