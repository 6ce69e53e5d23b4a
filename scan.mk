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
