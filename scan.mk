# SCAN SHIFT
# The chains are read from the netlist of the routed database, which is written without the fill,
# decap and tap cells.
FLOW_DIR ?= build/pnr
DESIGN_NAME ?= bottrop_vre
SCAN_DIR := build/scan
SCAN_NETLIST := $(SCAN_DIR)/$(DESIGN_NAME).v

.PHONY: scan-shift

$(SCAN_NETLIST): $(FLOW_DIR)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	DB_IN=$< NETLIST_OUT=$@ $(PNR) -log $(SCAN_DIR)/write_netlist.log scripts/write_netlist.tcl > /dev/null \
		|| { tail -20 $(SCAN_DIR)/write_netlist.log; rm -f $@; exit 1; }

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift.sh -o $(SCAN_DIR) $(SCAN_NETLIST)

# PLANTED FAULTS
# Each case rewrites a database of the build in place, for the sign-off's faults check, which runs
# it in a copy of the project and its build. Never run one in the working tree.
.PHONY: case-reorder-chain case-flop-off-scan-enable case-chain-ends-on-sync case-memory-gate-open-in-shift \
	case-memory-gate-sce-on-scan-en case-map-turned case-map-port1-clocked

case-reorder-chain: $(FLOW_DIR)/final.odb
	DB_IN=$< $(PNR) tests/cases/reorder_chain.tcl

case-flop-off-scan-enable: $(FLOW_DIR)/final.odb
	DB_IN=$< $(PNR) tests/cases/flop_off_scan_enable.tcl

# The floorplan check reads the placed DEF, so the case writes the DEF beside the database.
case-chain-ends-on-sync: $(FLOW_DIR)/8_detail_place.odb
	DB_IN=$< $(PNR) tests/cases/chain_ends_on_sync.tcl

# Release 2.2 and later only, since they need a memory clock gate.
case-memory-gate-open-in-shift: $(FLOW_DIR)/final.odb
	DB_IN=$< $(PNR) tests/cases/memory_gate_open_in_shift.tcl

case-memory-gate-sce-on-scan-en: $(FLOW_DIR)/8_detail_place.odb
	DB_IN=$< $(PNR) tests/cases/memory_gate_sce_on_scan_en.tcl

# Release 3.0 and later only, since they need the 32x256 map, whose port 1 is tied off.
case-map-turned: $(FLOW_DIR)/8_detail_place.odb
	DB_IN=$< $(PNR) tests/cases/map_turned.tcl

case-map-port1-clocked: $(FLOW_DIR)/8_detail_place.odb
	DB_IN=$< $(PNR) tests/cases/map_port1_clocked.tcl
