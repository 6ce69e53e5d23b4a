# CHECKS AND HAND-OFF OF THE ECO LAYOUT
# The release's checks and hand-off rules run in sub-makes on the ECO's routed database, with its
# database and DEF given to -o so that make never rebuilds them from the release's stages. Every
# result is written under the ECO folder.
ECO_LAYOUT_DIR ?= $(ECO_DIR)/pnr
ECO_FLOORPLAN_DEF ?= $(FLOW_DIR)/1_floorplan.def
ECO_RELEASE_DB ?= $(FLOW_DIR)/final.odb
ECO_RELEASE_PIN_ORDER ?= $(HANDOFF_PIN_ORDER)
ECO_SCAN_DIR := $(ECO_DIR)/scan
ECO_FOUR_STATE_DIR := $(ECO_DIR)/four_state
ECO_CAPTURE_DIR := $(ECO_DIR)/capture_hold
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_SCRATCH := $(ECO_DIR)/handoff_scratch
ECO_LAYOUT := $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_LAYOUT_DIR) $(addprefix -o ,$(ECO_LAYOUT))

.PHONY: eco-layout eco-final eco-checks eco-check-floorplan eco-check-clocks eco-gray-skew eco-scan-shift \
	eco-four-state eco-capture-hold eco-handoff
.NOTPARALLEL: eco-checks eco-handoff

# $(call older_than_layout,FILES): removes each file that is not newer than the ECO layout. With -o,
# make no longer sees the layout change, so a result of an earlier layout would otherwise stand.
define older_than_layout
	@for file in $(1); do \
		if [ -f $$file ] && { [ ! $$file -nt $(ECO_LAYOUT_DIR)/final.odb ] || [ ! $$file -nt $(ECO_LAYOUT_DIR)/final.def ]; }; then \
			echo "eco: $$file is older than the ECO layout, removed"; rm -f $$file; fi; \
	done
endef

# ECO LAYOUT
eco-layout:
	@for file in $(ECO_LAYOUT); do \
		test -s $$file || { echo "eco: FAIL, the ECO layout has no $$file"; exit 1; }; \
	done

# GDS AND PARASITICS
# The macro views are written again under the ECO layout folder, because the rules of the layout
# expect them beside it.
eco-final: eco-layout
	$(call older_than_layout,$(addprefix $(ECO_LAYOUT_DIR)/,final.gds final_slow.spef final_fast.spef))
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	+$(ECO_MAKE) views
	+$(ECO_MAKE) final

# PROJECT CHECKS
eco-checks: eco-check-floorplan eco-check-clocks eco-gray-skew eco-scan-shift eco-four-state eco-capture-hold

# The ECO's routed DEF stands for the placed one, and the starting utilization is the release's
# first floorplan.
eco-check-floorplan: eco-layout
	@test -s $(ECO_FLOORPLAN_DEF) || { echo "eco: FAIL, no release floorplan $(ECO_FLOORPLAN_DEF)"; exit 1; }
	FLOORPLAN_DEF=$(ECO_FLOORPLAN_DEF) PLACED_DEF=$(ECO_LAYOUT_DIR)/final.def \
		$(PNR) scripts/check_floorplan.tcl

eco-check-clocks: eco-final
	+$(ECO_MAKE) check-clocks

eco-gray-skew: eco-final
	@rm -f $(ECO_LAYOUT_DIR)/gray_skew.txt
	+$(ECO_MAKE) gray-skew

eco-scan-shift: eco-layout
	$(call older_than_layout,$(ECO_SCAN_DIR)/$(DESIGN_NAME).v)
	+$(ECO_MAKE) scan-shift SCAN_DIR=$(ECO_SCAN_DIR)

# Each RTL file of the release is replaced by its patched copy, in the order of both descriptions.
ECO_RTL_PAIRS = python3 -c 'import json, sys; \
	release, patched = (json.load(open(name))["files"] for name in sys.argv[1:]); \
	pairs = list(zip(release, patched)); \
	len(release) == len(patched) and all(copy.endswith("/" + file) for file, copy in pairs) \
		or sys.exit("eco: the RTL files of $(ECO_DESIGN) do not follow those of design.json"); \
	print(" ".join("-r %s=%s" % pair for pair in pairs))' design.json $(ECO_DESIGN)

eco-four-state: $(ECO_DESIGN)
	replacements=$$($(ECO_RTL_PAIRS)) && scripts/four_state.sh -o $(ECO_FOUR_STATE_DIR) $$replacements

eco-capture-hold: eco-final
	+$(ECO_MAKE) capture-hold CAPTURE_DIR=$(ECO_CAPTURE_DIR)

# HAND-OFF
# The release's hand-off rules and check on the ECO layout. The floorplan check holds the pins to
# the PHY view and the release's pin table, and the pin order file must equal the release's byte for
# byte. Without the release's hand-off, its pin order is written from the release's database.
eco-handoff: eco-final eco-check-floorplan
	$(call older_than_layout,$(wildcard $(ECO_HANDOFF_DIR)/*) $(ECO_HANDOFF_SCRATCH)/view_figures.txt)
	+$(ECO_MAKE) handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_SCRATCH=$(ECO_HANDOFF_SCRATCH)
	@release=$(ECO_RELEASE_PIN_ORDER); \
	if [ ! -s $$release ]; then \
		release=$(ECO_HANDOFF_SCRATCH)/release_pin_order.tsv; \
		test -s $(ECO_RELEASE_DB) || { echo "eco: FAIL, no release pin order and no release database $(ECO_RELEASE_DB)"; exit 1; }; \
		DB_IN=$(ECO_RELEASE_DB) HANDOFF_PIN_ORDER=$$release $(PNR) -log $(ECO_HANDOFF_SCRATCH)/release_pin_order.log \
			flow/handoff_pins.tcl > /dev/null || { tail -5 $(ECO_HANDOFF_SCRATCH)/release_pin_order.log; exit 1; }; \
	fi; \
	ours=$(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_pin_order.tsv; \
	if cmp -s $$release $$ours; then \
		echo "PASS  pin order equals the release's $$release, $$(($$(wc -l < $$ours) - 1)) ports"; \
	else \
		echo "FAIL  pin order differs from the release's $$release:"; diff $$release $$ours | head -10; exit 1; \
	fi
