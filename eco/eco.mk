# ECO REVISION
# The request and result pins move to the south edge under the revision's
# budgets. The round starts from the base's final database and writes the
# revision's antenna-stage database, so that flow/final.tcl and flow/stream.sh
# build its views unchanged under build/occ_eco.
ECO_BUILD_DIR := build/occ_eco
ECO_SDC := eco/occ_eco.sdc
ECO_ROUTED_DB := $(ECO_BUILD_DIR)/antenna.odb
ECO_FINAL_DB := $(ECO_BUILD_DIR)/final/occ.odb
ECO_FINAL_GDS := $(ECO_BUILD_DIR)/final/occ.gds
ECO_NETS_REPORT := $(ECO_BUILD_DIR)/reports/antenna.nets.txt
ECO_SCRIPTS := flow/eco.tcl flow/macro_pins.tcl eco/edits.tcl eco/held_route.tcl eco/pins.tcl $(ECO_SDC) eco/func.sdc eco/shift.sdc $(OPEN_SCRIPTS)

.PHONY: eco-sdc eco-route eco-final eco-gds eco-check-wires eco-check-clocks eco-check-pins eco-port-slack eco-scan-shift eco-xcheck eco-signoff

eco-sdc:
	python3 eco/make_sdc.py --check

eco-route: final eco-sdc
	@BUILD_DIR=$(ECO_BUILD_DIR) $(STAGE) eco $(ECO_ROUTED_DB) $(FINAL_DB) $(ECO_SCRIPTS) -- \
	  env ECO_INPUT_DB=$(FINAL_DB) ECO_OUTPUT_DB=$(ECO_ROUTED_DB) ECO_SDC=$(ECO_SDC) ECO_EDITS=eco/edits.tcl \
	  $(ROUTE_OPENROAD) flow/eco.tcl

eco-final: eco-route
	@BUILD_DIR=$(ECO_BUILD_DIR) $(STAGE) final $(ECO_FINAL_DB) $(ECO_ROUTED_DB) flow/final.tcl $(OPEN_SCRIPTS) -- \
	  $(ROUTE_OPENROAD) flow/final.tcl

eco-gds: eco-final
	@BUILD_DIR=$(ECO_BUILD_DIR) $(STAGE) gds $(ECO_FINAL_GDS) $(ECO_FINAL_DB) flow/stream.sh -- \
	  flow/stream.sh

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

eco-signoff: eco-gds
	@status=0; \
	python3 eco/frozen_except.py --check || status=1; \
	signoff run signoff/occ_eco.toml -j $(NUM_CORES) --out build/signoff/occ_eco $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k eco-check-wires eco-check-clocks eco-check-pins eco-port-slack eco-scan-shift eco-xcheck || status=1; \
	exit $$status
