include tools/tools.mk
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/pnr
VIEWS_DIR := $(FLOW_DIR)/views
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).synth.v
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES := $(wildcard constraints/*.sdc)
VIEW_LIBS := $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
export FLOW_DIR VIEWS_DIR NETLIST

.PHONY: views synth floorplan place picture equivalence check-floorplan early clean-flow FORCE

# CONTENT KEYS
# A stage runs again only when the content of its inputs or the value of its settings changes, so an
# edit restarts the flow at the first stage that it touches. $(call key,FILES,VARIABLES) writes the key.
define key
	@mkdir -p $(@D)
	@{ md5sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# MACRO VIEWS
$(VIEWS_DIR)/views.key: FORCE
	$(call key,flow/macro_views.tcl $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_*_8_TT_1p8V_25C.lib,)

$(VIEW_LIBS) &: $(VIEWS_DIR)/views.key
	tclsh flow/macro_views.tcl $(VIEWS_DIR)

views: $(VIEW_LIBS)

# SYNTHESIS
$(SYNTH_DIR)/synth.key: $(VIEW_LIBS) FORCE
	$(call key,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(VIEW_LIBS) tools/tools.mk,FLOW_SDC)

$(NETLIST): $(SYNTH_DIR)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(FLOW_SDC) $(VIEWS_DIR) $(SYNTH_THREADS) $(DESIGN_JSON) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# PLACE AND ROUTE STAGES
# $(call stage,NAME,SCRIPT,INPUT,VARIABLES): one database and DEF a stage, from the one before.
FLOW_COMMON := flow/setup.tcl flow/checks.tcl $(SDC_FILES) $(VIEW_LIBS) tools/tools.mk
FLOW_COMMON_VARS := DESIGN_NAME FLOW_SDC SIGNAL_LAYERS CLOCK_LAYERS

define stage
$(FLOW_DIR)/$(1).key: $(3) FORCE
	$$(call key,$(3) flow/$(2).tcl $(FLOW_COMMON) $(5),$(FLOW_COMMON_VARS) $(4))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key
	@mkdir -p $(FLOW_DIR)/logs
	DB_IN=$(filter %.odb,$(3)) $(PNR) -log $(FLOW_DIR)/logs/$(1).log flow/$(2).tcl > /dev/null \
		|| { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST),CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_X CORE_MARGIN_Y))
$(eval $(call stage,2_scan,scan_swap,$(FLOW_DIR)/1_floorplan.odb,))
$(eval $(call stage,3_pins,pins,$(FLOW_DIR)/2_scan.odb,PIN_PITCH PIN_GROUP_GAP SCAN_PIN_HEIGHT,$(PIN_ORDER)))
$(eval $(call stage,4_macros,macros,$(FLOW_DIR)/3_pins.odb,MACRO_EDGE_MARGIN MACRO_BANK_GAP MACRO_CHANNEL MACRO_MAP_GAP MACRO_ROW_GRID MACRO_TOP_OFFSET LANE_REGION_DENSITY))
$(eval $(call stage,5_grid,grid,$(FLOW_DIR)/4_macros.odb,TAP_DISTANCE MACRO_HALO GRID_MET4_WIDTH GRID_MET4_PITCH GRID_MET5_WIDTH GRID_MET5_PITCH))
$(eval $(call stage,6_global_place,global_place,$(FLOW_DIR)/5_grid.odb,PLACE_DENSITY PLACE_SEED))
$(eval $(call stage,7_detail_place,detail_place,$(FLOW_DIR)/6_global_place.odb,))

floorplan: $(FLOW_DIR)/5_grid.odb
place: $(FLOW_DIR)/7_detail_place.odb

# PICTURE
# The router draws no picture, so the open OpenROAD build renders the placed DEF.
$(FLOW_DIR)/$(DESIGN_NAME).png: $(FLOW_DIR)/7_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/7_detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit -log $(FLOW_DIR)/logs/picture.log flow/picture.tcl > /dev/null

picture: $(FLOW_DIR)/$(DESIGN_NAME).png

# CHECKS
check-floorplan: $(FLOW_DIR)/7_detail_place.odb
	FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def PLACED_DEF=$(FLOW_DIR)/7_detail_place.def \
		$(PNR) scripts/check_floorplan.tcl

early: $(FLOW_DIR)/7_detail_place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_DIR)/7_detail_place.def --out build/flow_early

include tools/equivalence.mk

clean-flow:
	rm -rf $(FLOW_DIR)
