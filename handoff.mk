# HAND-OFF VIEWS
# Views of the routed block for chip integration, from the final database. Each timing view is
# written in a session with its own corner alone, so that no view can take another corner's delays.
FLOW_DIR ?= build/pnr
DESIGN_NAME ?= bottrop_vre
HANDOFF_DIR := build/handoff
HANDOFF_SCRATCH := build/handoff_scratch
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
EXTRACT_RULES_TYPICAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

HANDOFF_BASE := $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_PIN_ORDER := $(HANDOFF_BASE)_pin_order.tsv
HANDOFF_GRAY := $(HANDOFF_BASE)_gray_skew.txt
HANDOFF_REPORTS := $(HANDOFF_PIN_ORDER) $(HANDOFF_GRAY)
HANDOFF_SETUP := flow/handoff_setup.tcl flow/checks.tcl $(FLOW_DIR)/final.odb $(VIEW_LIBS)
export HANDOFF_DIR HANDOFF_SCRATCH EXTRACT_RULES_TYPICAL

.PHONY: handoff handoff-check

# $(written) fails the rule when its view is missing or empty.
define written
	@test -s $@ || { echo "handoff: $@ is missing or empty"; rm -f $@; exit 1; }
endef

# $(call run_pnr,SCRIPT,LOG,SETTINGS): one session of the router on the final database.
define run_pnr
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_SCRATCH)
	$(3) DB_IN=$(FLOW_DIR)/final.odb $(PNR) -log $(HANDOFF_SCRATCH)/$(2).log $(1) > /dev/null \
		|| { tail -20 $(HANDOFF_SCRATCH)/$(2).log; rm -f $@; exit 1; }
endef

# LAYOUT
$(HANDOFF_BASE).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(written)

$(HANDOFF_BASE).lef $(HANDOFF_BASE)_tt_025C_1v80.spef &: $(FLOW_DIR)/final.odb flow/handoff_layout.tcl
	$(call run_pnr,flow/handoff_layout.tcl,layout,HANDOFF_LEF=$(HANDOFF_BASE).lef HANDOFF_SPEF=$(HANDOFF_BASE)_tt_025C_1v80.spef)
	@for view in $(HANDOFF_BASE).lef $(HANDOFF_BASE)_tt_025C_1v80.spef; do \
		test -s $$view || { echo "handoff: $$view is missing or empty"; rm -f $$view; exit 1; }; done

# The netlist leaves out the fill, decap and tap cells, which hold no logic.
$(HANDOFF_BASE).v: $(FLOW_DIR)/final.odb scripts/write_netlist.tcl
	$(call run_pnr,scripts/write_netlist.tcl,netlist,NETLIST_OUT=$@)
	$(written)

# PARASITICS
# The slow and fast corners are the flow's own extraction of the final layout.
$(HANDOFF_BASE)_ss_100C_1v60.spef: $(FLOW_DIR)/final_slow.spef
	@mkdir -p $(@D)
	cp $< $@
	$(written)

$(HANDOFF_BASE)_ff_n40C_1v95.spef: $(FLOW_DIR)/final_fast.spef
	@mkdir -p $(@D)
	cp $< $@
	$(written)

# TIMING VIEWS
$(HANDOFF_BASE)_%.lib: $(HANDOFF_BASE)_%.spef $(HANDOFF_SETUP) flow/handoff_views.tcl $(SDC_FILES)
	$(call run_pnr,flow/handoff_views.tcl,view_$*,HANDOFF_CORNERS=$* HANDOFF_LIB=$@)
	$(written)

# CONSTRAINTS
# One file a mode, with the sourced files in place and the mean clock arrival resolved to pins of
# the routed layout. It is then read back and must give the tool the same constraints as the mode.
MODE_SDC_DIR ?= constraints
HANDOFF_SDC_SETTINGS = HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@

$(HANDOFF_BASE)_%.sdc: $(MODE_SDC_DIR)/%.sdc $(HANDOFF_SPEFS) $(HANDOFF_SETUP) flow/handoff_sdc.tcl \
		flow/handoff_sdc_check.tcl $(SDC_FILES)
	$(call run_pnr,flow/handoff_sdc.tcl,sdc_$*,$(HANDOFF_SDC_SETTINGS))
	$(written)
	$(call run_pnr,flow/handoff_sdc_check.tcl,sdc_check_$*,$(HANDOFF_SDC_SETTINGS))
	@grep -h "^constraints: .* reads back" $(HANDOFF_SCRATCH)/sdc_check_$*.log

# PIN ORDER
# Every signal port with its edge, group, layer and shape centre, from the routed layout.
$(HANDOFF_PIN_ORDER): $(FLOW_DIR)/final.odb flow/handoff_pins.tcl
	$(call run_pnr,flow/handoff_pins.tcl,pin_order,HANDOFF_PIN_ORDER=$@)
	$(written)

# GRAY POINTER SKEW
# The project's skew table, timed on the handed-off parasitics. A bus that misses fails the hand-off.
HANDOFF_GRAY_SETTINGS = ROUTED_DEF=$(FLOW_DIR)/final.def SPEF_SLOW=$(HANDOFF_BASE)_ss_100C_1v60.spef \
	SPEF_FAST=$(HANDOFF_BASE)_ff_n40C_1v95.spef GRAY_REPORT=$@

$(HANDOFF_GRAY): $(FLOW_DIR)/final.def $(HANDOFF_BASE)_ss_100C_1v60.spef $(HANDOFF_BASE)_ff_n40C_1v95.spef \
		scripts/gray_skew.tcl scripts/routed_design.tcl $(SDC_FILES) $(VIEW_LIBS)
	$(call run_pnr,scripts/gray_skew.tcl,gray_skew,$(HANDOFF_GRAY_SETTINGS))
	$(written)

# CHECKS
# The timing views are read back by the open timer, which prints the port figures at each corner.
$(HANDOFF_SCRATCH)/view_figures.txt: $(HANDOFF_LIBS) $(HANDOFF_BASE).lef flow/handoff_check.tcl
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_REPORT=$@ \
		sta -no_init -no_splash -exit flow/handoff_check.tcl > $(HANDOFF_SCRATCH)/view_check.log 2>&1 \
		|| { tail -20 $(HANDOFF_SCRATCH)/view_check.log; rm -f $@; exit 1; }
	$(written)

# Every view against the routed layout, one line an item. Only the closing PASS line passes, so a
# crash of the timer fails as well. handoff-check rebuilds nothing and judges the folder as it is.
HANDOFF_CHECK_SETTINGS = $(ROUTED_CHECK_ENV) ROUTED_GDS=$(FLOW_DIR)/final.gds \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)"
HANDOFF_CHECK_LOG := $(HANDOFF_SCRATCH)/handoff_check.log

define check_handoff
	@mkdir -p $(HANDOFF_SCRATCH)
	@$(HANDOFF_CHECK_SETTINGS) sta -no_init -no_splash -exit scripts/check_handoff.tcl > $(HANDOFF_CHECK_LOG) 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)  |^HANDOFF CHECK' $(HANDOFF_CHECK_LOG); \
		if ! grep -q '^HANDOFF CHECK' $(HANDOFF_CHECK_LOG); then \
			tail -5 $(HANDOFF_CHECK_LOG); echo "HANDOFF CHECK FAIL: the check stopped with status $$status"; exit 1; fi; \
		[ $$status -eq 0 ] && grep -qx 'HANDOFF CHECK PASS' $(HANDOFF_CHECK_LOG)
endef

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_SCRATCH)/view_figures.txt
	@missing=0; for view in $(HANDOFF_VIEWS) $(HANDOFF_REPORTS); do \
		if [ -s $$view ]; then printf '%12d  %s\n' $$(stat -c %s $$view) $$view; \
		else echo "handoff: $$view is missing or empty"; missing=1; fi; done; exit $$missing
	@cat $(HANDOFF_SCRATCH)/view_figures.txt
	$(check_handoff)

handoff-check:
	$(check_handoff)
