# CHECKS AND HAND-OFF OF RELEASE 2.1
# The release's checks and hand-off rules in sub-makes with the grade's settings, on the 2.1 layout.
# Its database and DEF are given to -o, so that make never rebuilds them from the grade's stages.
# Every result is written under SW_DIR.
SW_FINAL_LAYOUT := $(SW_LAYOUT_DIR)/final.odb $(SW_LAYOUT_DIR)/final.def
SW_CHECK_MAKE = $(SW_MAKE) $(addprefix -o ,$(SW_FINAL_LAYOUT))
SW_FLOORPLAN_DEF ?= $(GRADE_FLOW_DIR)/1_floorplan.def
SW_SCAN_DIR := $(SW_DIR)/scan
SW_FOUR_STATE_DIR := $(SW_DIR)/four_state
SW_CAPTURE_DIR := $(SW_DIR)/capture_hold
SW_GAP_DIR := $(SW_DIR)/timer_gap
SW_GAP_SIGNOFF ?= $(SW_SIGNOFF_DIR)/signoff_sw/report.json

.PHONY: sw-layout-files sw-final sw-checks sw-check-floorplan sw-check-clocks sw-gray-skew sw-scan-shift \
	sw-four-state sw-capture-hold sw-picture sw-handoff sw-handoff-compare sw-timer-gap sw-signoff
.NOTPARALLEL: sw-checks sw-handoff sw-signoff

# $(call sw_stale,FILES): removes each file that is not newer than both files of the 2.1 layout. With
# -o, make no longer sees the layout change, so a result of an earlier layout would otherwise stand.
define sw_stale
	@for file in $(1); do \
		if [ -f $$file ] && ! { [ $$file -nt $(SW_LAYOUT_DIR)/final.odb ] && [ $$file -nt $(SW_LAYOUT_DIR)/final.def ]; }; then \
			echo "sw: $$file predates the 2.1 layout, removed"; rm -f $$file; fi; \
	done
endef

# LAYOUT FILES
sw-layout-files:
	@for file in $(SW_FINAL_LAYOUT); do \
		test -s $$file || { echo "sw: FAIL, the 2.1 layout has no $$file (make sw-layout builds it)"; exit 1; }; \
	done

# GDS AND PARASITICS
# The macro views are written again under the layout folder, where the rules of the layout expect them.
sw-final: sw-layout-files $(SW_DESIGN)
	$(call sw_stale,$(addprefix $(SW_LAYOUT_DIR)/,final.gds final_slow.spef final_fast.spef))
	@mkdir -p $(SW_LAYOUT_DIR)/logs
	+$(SW_CHECK_MAKE) views
	+$(SW_CHECK_MAKE) final

# PROJECT CHECKS
sw-checks: sw-check-floorplan sw-check-clocks sw-gray-skew sw-scan-shift sw-four-state sw-capture-hold sw-picture

# The routed DEF stands for the placed one, and the starting utilization is release 2.0's first
# floorplan, since 2.1 has none of its own.
sw-check-floorplan: sw-layout-files
	@test -s $(SW_FLOORPLAN_DEF) || { echo "sw: FAIL, no release 2.0 floorplan $(SW_FLOORPLAN_DEF)"; exit 1; }
	FLOORPLAN_DEF=$(SW_FLOORPLAN_DEF) PLACED_DEF=$(SW_LAYOUT_DIR)/final.def $(PNR) scripts/check_floorplan.tcl

sw-check-clocks: sw-final
	+$(SW_CHECK_MAKE) check-clocks

sw-gray-skew: sw-final
	@rm -f $(SW_LAYOUT_DIR)/gray_skew.txt
	+$(SW_CHECK_MAKE) gray-skew

sw-scan-shift: sw-layout-files $(SW_DESIGN)
	$(call sw_stale,$(SW_SCAN_DIR)/$(DESIGN_NAME).v)
	+$(SW_CHECK_MAKE) scan-shift SCAN_DIR=$(SW_SCAN_DIR)

# The grade's pairing of RTL files, on the 2.1 copy's description.
SW_RTL_PAIRS = $(subst $(GRADE_DESIGN),$(SW_DESIGN),$(GRADE_RTL_PAIRS))

sw-four-state: $(SW_DESIGN)
	replacements=$$($(SW_RTL_PAIRS)) && scripts/four_state.sh -o $(SW_FOUR_STATE_DIR) \
		-p $(or $(FOUR_STATE_PERIOD_NS),$(GRADE_PERIOD_NS)) $$replacements

sw-capture-hold: sw-final
	+$(SW_CHECK_MAKE) capture-hold CAPTURE_DIR=$(SW_CAPTURE_DIR)

# PICTURE
# The routed layout with the spare cells, rewired cells and nets of the change list marked, and an
# enlarged image of the change beside it.
SW_CHANGE_LIST := $(SW_LAYOUT_DIR)/reports/change_list.tsv
SW_PICTURE := $(SW_LAYOUT_DIR)/$(DESIGN_NAME)_sw.png
SW_PICTURE_DETAIL := $(SW_LAYOUT_DIR)/$(DESIGN_NAME)_sw_detail.png

$(SW_PICTURE) $(SW_PICTURE_DETAIL) &: $(SW_LAYOUT_DIR)/final.def $(SW_CHANGE_LIST) $(VIEW_LEFS) $(SW_SOURCE)/picture.py \
		flow/picture.py
	@mkdir -p $(SW_LAYOUT_DIR)/logs
	klayout -zz -r $(SW_SOURCE)/picture.py -rd lefs="$(GDS_LEFS)" -rd width=1400 -rd def_file=$(SW_LAYOUT_DIR)/final.def \
		-rd changes=$(SW_CHANGE_LIST) -rd png_file=$(SW_PICTURE) -rd detail_file=$(SW_PICTURE_DETAIL) \
		> $(SW_LAYOUT_DIR)/logs/picture_sw.log 2>&1 || { tail -20 $(SW_LAYOUT_DIR)/logs/picture_sw.log; exit 1; }
	@grep -h "^release 2.1 picture:" $(SW_LAYOUT_DIR)/logs/picture_sw.log

sw-picture: sw-layout-files $(SW_DESIGN)
	@test -s $(SW_CHANGE_LIST) || { echo "sw: FAIL, no change list $(SW_CHANGE_LIST)"; exit 1; }
	$(call sw_stale,$(SW_PICTURE) $(SW_PICTURE_DETAIL))
	+$(SW_CHECK_MAKE) $(SW_PICTURE)

# HAND-OFF
# The release's hand-off rules and check on the 2.1 layout. A metal-only change keeps release 2.0's
# slot, so the abstract and the pin order file must equal 2.0's hand-off, which is built first.
SW_HANDOFF_DIR := $(SW_DIR)/handoff
SW_HANDOFF_SCRATCH := $(SW_DIR)/handoff_scratch
SW_RELEASE_LEF := $(GRADE_HANDOFF_DIR)/$(DESIGN_NAME).lef
SW_RELEASE_PIN_ORDER := $(GRADE_HANDOFF_DIR)/$(DESIGN_NAME)_pin_order.tsv

sw-handoff: sw-final sw-check-floorplan
	$(call sw_stale,$(wildcard $(SW_HANDOFF_DIR)/*) $(SW_HANDOFF_SCRATCH)/view_figures.txt)
	+$(SW_CHECK_MAKE) handoff HANDOFF_DIR=$(SW_HANDOFF_DIR) HANDOFF_SCRATCH=$(SW_HANDOFF_SCRATCH) \
		HANDOFF_CORE_PERIOD=$(GRADE_CORE_PERIOD_NS)
	+@$(MAKE) --no-print-directory sw-handoff-compare

sw-handoff-compare:
	@for file in $(SW_RELEASE_LEF) $(SW_RELEASE_PIN_ORDER); do \
		test -s $$file || { echo "FAIL  no release 2.0 hand-off file $$file, make grade-handoff builds it"; exit 1; }; \
	done
	@python3 scripts/compare_abstract.py $(SW_RELEASE_LEF) $(SW_HANDOFF_DIR)/$(DESIGN_NAME).lef
	@ours=$(SW_HANDOFF_DIR)/$(DESIGN_NAME)_pin_order.tsv; \
	if cmp -s $(SW_RELEASE_PIN_ORDER) $$ours; then \
		echo "PASS  pin order equals release 2.0's $(SW_RELEASE_PIN_ORDER), $$(($$(wc -l < $$ours) - 1)) ports"; \
	else \
		echo "FAIL  pin order differs from release 2.0's $(SW_RELEASE_PIN_ORDER):"; \
		diff $(SW_RELEASE_PIN_ORDER) $$ours | head -10; exit 1; \
	fi

# TIMER AGAINST THE SIGN-OFF
# The repair's timer on the 2.1 layout beside the sign-off's report of it.
sw-timer-gap: sw-layout-files $(SW_DESIGN)
	+$(SW_CHECK_MAKE) timer-gap GAP_LAYOUT=$(SW_LAYOUT_DIR)/final GAP_SIGNOFF=$(SW_GAP_SIGNOFF) GAP_DIR=$(SW_GAP_DIR)

# WHOLE SIGN-OFF
# The change on release 2.0's database, its views, picture, project checks and hand-off, then the
# sign-off and the timer against it.
sw-signoff: sw-synth sw-layout sw-final sw-picture sw-checks sw-handoff
	$(SW_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SW_SIGNOFF_DIR)/signoff_sw
	+$(MAKE) --no-print-directory sw-timer-gap
