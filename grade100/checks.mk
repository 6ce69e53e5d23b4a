# CHECKS AND HAND-OFF OF THE GRADE
# The release's checks and hand-off rules in the grade's sub-makes, so that they run on the grade's own
# layout and constraints, and every result is written under the grade's folder.
GRADE_SCAN_DIR := $(GRADE_DIR)/scan
GRADE_FOUR_STATE_DIR := $(GRADE_DIR)/four_state
GRADE_FOUR_STATE_NETLIST_DIR := $(GRADE_DIR)/four_state_netlist
GRADE_FOUR_STATE_FINAL_DIR := $(GRADE_DIR)/four_state_final
GRADE_CAPTURE_DIR := $(GRADE_DIR)/capture_hold
GRADE_HANDOFF_DIR := $(GRADE_DIR)/handoff
GRADE_HANDOFF_SCRATCH := $(GRADE_DIR)/handoff_scratch

# The hand-off check holds the functional SDC to this period, kept apart from the grade's SDC so that a
# wrong period there fails.
GRADE_CORE_PERIOD_NS := 10.0

# Release 1.0's hand-off, which the grade's abstract and pin order must equal.
GRADE_RELEASE_HANDOFF_DIR ?= build/handoff
GRADE_RELEASE_NAME ?= release 1.0
GRADE_RELEASE_LEF := $(GRADE_RELEASE_HANDOFF_DIR)/$(DESIGN_NAME).lef
GRADE_RELEASE_PIN_ORDER := $(GRADE_RELEASE_HANDOFF_DIR)/$(DESIGN_NAME)_pin_order.tsv

.PHONY: grade-checks grade-check-floorplan grade-check-clocks grade-gray-skew grade-scan-shift grade-four-state \
	grade-four-state-netlist grade-four-state-final grade-capture-hold grade-picture grade-handoff grade-handoff-check
.NOTPARALLEL: grade-checks grade-handoff

# PROJECT CHECKS
# A release's settings file can add checks of its own in GRADE_EXTRA_CHECKS.
GRADE_EXTRA_CHECKS ?=

grade-checks: grade-check-floorplan grade-check-clocks grade-gray-skew grade-scan-shift grade-four-state \
	grade-capture-hold grade-picture $(GRADE_EXTRA_CHECKS)

# The outline is release 1.0's, so the starting utilization is measured against that core.
grade-check-floorplan: $(GRADE_DESIGN)
	+$(GRADE_MAKE) check-floorplan

grade-check-clocks: $(GRADE_DESIGN)
	+$(GRADE_MAKE) check-clocks

grade-gray-skew: $(GRADE_DESIGN)
	+$(GRADE_MAKE) gray-skew

grade-scan-shift: $(GRADE_DESIGN)
	+$(GRADE_MAKE) scan-shift SCAN_DIR=$(GRADE_SCAN_DIR)

# Each RTL file of the release is replaced by the grade's patched copy, in the order of both descriptions.
GRADE_RTL_PAIRS = python3 -c 'import json, sys; \
	release, patched = (json.load(open(name))["files"] for name in sys.argv[1:]); \
	pairs = list(zip(release, patched)); \
	len(release) == len(patched) and all(copy.endswith("/" + file) for file, copy in pairs) \
		or sys.exit("grade: the RTL files of $(GRADE_DESIGN) do not follow those of design.json"); \
	print(" ".join("-r %s=%s" % pair for pair in pairs))' design.json $(GRADE_DESIGN)

# A copy whose RTL files differ from design.json's by name (release 3.0 replaces the map's wrapper) sets
# GRADE_RTL_FROM_COPY, and is simulated from its own description.
GRADE_RTL_FROM_COPY ?=

grade-four-state: $(GRADE_DESIGN)
	$(if $(GRADE_RTL_FROM_COPY),,replacements=$$($(GRADE_RTL_PAIRS)) && )scripts/four_state.sh -o $(GRADE_FOUR_STATE_DIR) \
		-p $(or $(FOUR_STATE_PERIOD_NS),$(GRADE_PERIOD_NS)) $(if $(GRADE_RTL_FROM_COPY),-d $(GRADE_DESIGN),$$replacements)

# The stitched placed netlist, whose spare flops the RTL lacks, with the flop list checked against the
# spare stage's report. It reads the layout as built and builds nothing.
grade-four-state-netlist:
	scripts/four_state.sh -o $(GRADE_FOUR_STATE_NETLIST_DIR) -p $(or $(FOUR_STATE_PERIOD_NS),$(GRADE_PERIOD_NS)) \
		-n $(GRADE_FLOW_DIR)/8_detail_place.v -s $(GRADE_FLOW_DIR)/reports/spare_groups.txt

# The routed netlist, with the clock tree and the repair's buffers, as the scan shift check writes it
# from the final database. It too builds nothing, so it runs after the scan shift check.
grade-four-state-final:
	scripts/four_state.sh -o $(GRADE_FOUR_STATE_FINAL_DIR) -p $(or $(FOUR_STATE_PERIOD_NS),$(GRADE_PERIOD_NS)) \
		-n $(GRADE_SCAN_DIR)/$(DESIGN_NAME).v -s $(GRADE_FLOW_DIR)/reports/spare_groups.txt

grade-capture-hold: $(GRADE_DESIGN)
	+$(GRADE_MAKE) capture-hold CAPTURE_DIR=$(GRADE_CAPTURE_DIR)

grade-picture: $(GRADE_DESIGN)
	+$(GRADE_MAKE) picture

# HAND-OFF
# The release's hand-off rules and check on the grade's layout. The grade takes release 1.0's slot, so
# its abstract (outline, and every pin's direction, use, layers and shapes) and its pin order file must
# equal release 1.0's hand-off, which has to be built first.
GRADE_HANDOFF_MAKE = $(GRADE_MAKE) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_SCRATCH=$(GRADE_HANDOFF_SCRATCH) \
	HANDOFF_CORE_PERIOD=$(GRADE_CORE_PERIOD_NS)

define grade_against_release
	@for file in $(GRADE_RELEASE_LEF) $(GRADE_RELEASE_PIN_ORDER); do \
		test -s $$file || { echo "FAIL  no $(GRADE_RELEASE_NAME) hand-off file $$file"; exit 1; }; \
	done
	@python3 scripts/compare_abstract.py $(GRADE_RELEASE_LEF) $(GRADE_HANDOFF_DIR)/$(DESIGN_NAME).lef
	@ours=$(GRADE_HANDOFF_DIR)/$(DESIGN_NAME)_pin_order.tsv; \
	if cmp -s $(GRADE_RELEASE_PIN_ORDER) $$ours; then \
		echo "PASS  pin order equals $(GRADE_RELEASE_NAME)'s $(GRADE_RELEASE_PIN_ORDER), $$(($$(wc -l < $$ours) - 1)) ports"; \
	else \
		echo "FAIL  pin order differs from $(GRADE_RELEASE_NAME)'s $(GRADE_RELEASE_PIN_ORDER):"; \
		diff $(GRADE_RELEASE_PIN_ORDER) $$ours | head -10; exit 1; \
	fi
endef

grade-handoff: $(GRADE_DESIGN)
	+$(GRADE_HANDOFF_MAKE) handoff
	$(grade_against_release)

grade-handoff-check:
	+$(GRADE_HANDOFF_MAKE) handoff-check
	$(grade_against_release)

# PLANTED FAULTS
# The scan cases on the grade's databases, for the sign-off's faults check, which runs them in a copy
# of the project and its build. Never run one in the working tree.
.PHONY: grade-case-reorder-chain grade-case-flop-off-scan-enable grade-case-chain-ends-on-sync \
	grade-case-memory-gate-open-in-shift grade-case-memory-gate-sce-on-scan-en grade-case-map-turned \
	grade-case-map-port1-clocked

grade-case-reorder-chain: $(GRADE_DESIGN)
	+$(GRADE_MAKE) case-reorder-chain

grade-case-flop-off-scan-enable: $(GRADE_DESIGN)
	+$(GRADE_MAKE) case-flop-off-scan-enable

grade-case-chain-ends-on-sync: $(GRADE_DESIGN)
	+$(GRADE_MAKE) case-chain-ends-on-sync

grade-case-memory-gate-open-in-shift: $(GRADE_DESIGN)
	+$(GRADE_MAKE) case-memory-gate-open-in-shift

grade-case-memory-gate-sce-on-scan-en: $(GRADE_DESIGN)
	+$(GRADE_MAKE) case-memory-gate-sce-on-scan-en

grade-case-map-turned: $(GRADE_DESIGN)
	+$(GRADE_MAKE) case-map-turned

grade-case-map-port1-clocked: $(GRADE_DESIGN)
	+$(GRADE_MAKE) case-map-port1-clocked
