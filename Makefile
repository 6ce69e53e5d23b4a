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
SRAM_NAMES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN_JSON))
VIEW_LIBS := $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name)_TT_1p8V_25C.lib)
VIEW_LEFS := $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name).lef)
export FLOW_DIR VIEWS_DIR NETLIST SRAM_NAMES

.PHONY: views synth floorplan place clock global-route route eco final picture equivalence check-floorplan check-clocks gray-skew early clean-flow FORCE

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
	$(call key,flow/macro_views.tcl $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(name).lef),)

$(VIEW_LIBS) $(VIEW_LEFS) &: $(VIEWS_DIR)/views.key
	tclsh flow/macro_views.tcl $(VIEWS_DIR) $(SRAM_NAMES)

views: $(VIEW_LIBS) $(VIEW_LEFS)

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
FLOW_COMMON := flow/setup.tcl flow/checks.tcl $(SDC_FILES) $(VIEW_LIBS) $(VIEW_LEFS) tools/tools.mk
FLOW_COMMON_VARS := DESIGN_NAME FLOW_SDC SIGNAL_LAYERS CLOCK_LAYERS

define stage
$(FLOW_DIR)/$(1).key: $(3) FORCE
	$$(call key,$(3) flow/$(2).tcl $(FLOW_COMMON) $(5),$(FLOW_COMMON_VARS) $(4))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key
	@mkdir -p $(FLOW_DIR)/logs
	DB_IN=$(filter %.odb,$(3)) $(PNR) -log $(FLOW_DIR)/logs/$(1).log flow/$(2).tcl > /dev/null \
		|| { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST),CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_X CORE_MARGIN_Y $(FLOORPLAN_VARS)))
$(eval $(call stage,2_scan,scan_swap,$(FLOW_DIR)/1_floorplan.odb,))
$(eval $(call stage,3_pins,pins,$(FLOW_DIR)/2_scan.odb,PIN_PITCH PIN_GROUP_GAP SCAN_PIN_HEIGHT PHY_OFFSET_X,$(PIN_ORDER) $(PHY_VIEW)))
$(eval $(call stage,4_macros,macros,$(FLOW_DIR)/3_pins.odb,MACRO_EDGE_MARGIN MACRO_BANK_GAP MACRO_CHANNEL MACRO_MAP_GAP MACRO_ROW_GRID MACRO_TOP_OFFSET MACRO_MAP_MASTER MACRO_MAP_DATA_SIDE LANE_REGION_WIDTH LANE_REGION_DENSITY))
$(eval $(call stage,5_grid,grid,$(FLOW_DIR)/4_macros.odb,TAP_DISTANCE MACRO_HALO GRID_MET4_WIDTH GRID_MET4_PITCH GRID_MET5_WIDTH GRID_MET5_PITCH))
$(eval $(call stage,6_global_place,global_place,$(FLOW_DIR)/5_grid.odb,PLACE_DENSITY PLACE_SEED))
# A layout with spare clusters places its spare groups, flops included, before the scan chains are
# stitched.
ifneq ($(SPARE_CLUSTER_SHARE),)
$(eval $(call stage,6_spare_groups,spare_groups,$(FLOW_DIR)/6_global_place.odb,SPARE_CLUSTER_SHARE SPARE_CLUSTER_CELLS SPARE_CLUSTER_FLOPS MAX_FANOUT MACRO_HALO))
SCAN_CHAINS_INPUT := $(FLOW_DIR)/6_spare_groups.odb
else
SCAN_CHAINS_INPUT := $(FLOW_DIR)/6_global_place.odb
endif
$(eval $(call stage,7_scan_chains,scan_chains,$(SCAN_CHAINS_INPUT),SCAN_SDC SCAN_STRIP_WIDTH MAX_FANOUT PLACE_DENSITY PLACE_SEED))
# A layout with spare cells places them between scan stitching and legalization.
ifneq ($(SPARE_GROUPS),)
$(eval $(call stage,7_spare_cells,spare_cells,$(FLOW_DIR)/7_scan_chains.odb,SPARE_GROUPS SPARE_GROUP_CELLS))
DETAIL_PLACE_INPUT := $(FLOW_DIR)/7_spare_cells.odb
else
DETAIL_PLACE_INPUT := $(FLOW_DIR)/7_scan_chains.odb
endif
$(eval $(call stage,8_detail_place,detail_place,$(DETAIL_PLACE_INPUT),))
$(eval $(call stage,9_clock_tree,clock_tree,$(FLOW_DIR)/8_detail_place.odb,MAX_FANOUT CTS_MAX_SKEW CTS_CLUSTER_DIAMETER CORE_CLOCK_PLAN LANE_CLOCK_PLAN SETUP_MARGIN HOLD_MARGIN $(CLOCK_TREE_VARS)))
$(eval $(call stage,10_global_route,global_route,$(FLOW_DIR)/9_clock_tree.odb,GRT_ADJUST_MET1 GRT_ADJUST_MET2 GRT_ADJUST_MET3 GRT_ADJUST_MET4 ANTENNA_MARGIN SETUP_MARGIN HOLD_MARGIN))
$(eval $(call stage,11_detail_route,detail_route,$(FLOW_DIR)/10_global_route.odb,))
$(eval $(call stage,12_final,finish,$(FLOW_DIR)/11_detail_route.odb,FILL_CELLS MAX_FANOUT))
$(eval $(call stage,13_eco,eco,$(FLOW_DIR)/12_final.odb,ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ANTENNA_ROUNDS ANTENNA_MARGIN FILL_CELLS MAX_FANOUT EXTRACT_RULES_SLOW EXTRACT_RULES_FAST $(ECO_VARS),$(EXTRACT_RULES_SLOW) $(EXTRACT_RULES_FAST)))

PLACED := $(FLOW_DIR)/8_detail_place
FINAL := $(FLOW_DIR)/13_eco

floorplan: $(FLOW_DIR)/5_grid.odb
place: $(PLACED).odb
clock: $(FLOW_DIR)/9_clock_tree.odb
global-route: $(FLOW_DIR)/10_global_route.odb
route: $(FLOW_DIR)/12_final.odb
eco: $(FINAL).odb

# FINAL VIEWS
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def &: $(FINAL).odb
	cp $(FINAL).odb $(FLOW_DIR)/final.odb
	cp $(FINAL).def $(FLOW_DIR)/final.def

# The GDS is streamed from the final DEF, with the cells' and the SRAMs' own layouts.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEW_LEFS)
GDS_CELLS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(SRAM_GDS_DIR)/$(name).gds)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd def_file=$< -rd lefs="$(GDS_LEFS)" \
		-rd cells="$(GDS_CELLS)" -rd gds_file=$@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }

# Parasitics of the final layout at each corner, for the final timing reports and the checks below.
SPEF_FILES := $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef

$(SPEF_FILES) &: $(FLOW_DIR)/final.odb flow/extract.tcl
	DB_IN=$(FLOW_DIR)/final.odb $(PNR) -log $(FLOW_DIR)/logs/13_extract.log flow/extract.tcl > /dev/null \
		|| { tail -20 $(FLOW_DIR)/logs/13_extract.log; exit 1; }

final: $(FLOW_DIR)/final.gds $(SPEF_FILES)

# PICTURES
# KLayout renders the placed and the final DEF: cells, macros and the labelled pin groups.
PICTURE = klayout -zz -r flow/picture.py -rd lefs="$(GDS_LEFS)" -rd width=1400

$(FLOW_DIR)/$(DESIGN_NAME).png: $(PLACED).odb flow/picture.py
	$(PICTURE) -rd def_file=$(PLACED).def -rd png_file=$@ > $(FLOW_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }

$(FLOW_DIR)/$(DESIGN_NAME)_final.png: $(FLOW_DIR)/final.def flow/picture.py
	$(PICTURE) -rd def_file=$(FLOW_DIR)/final.def -rd png_file=$@ > $(FLOW_DIR)/logs/picture_final.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/picture_final.log; exit 1; }

picture: $(FLOW_DIR)/$(DESIGN_NAME).png $(FLOW_DIR)/$(DESIGN_NAME)_final.png

# CHECKS
check-floorplan: $(PLACED).odb
	FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def PLACED_DEF=$(PLACED).def \
		$(PNR) scripts/check_floorplan.tcl

# Clock insertion and skew, and the Gray pointer skew table, from the routed layout at both corners.
ROUTED_CHECK_ENV = ROUTED_DEF=$(FLOW_DIR)/final.def SPEF_SLOW=$(FLOW_DIR)/final_slow.spef SPEF_FAST=$(FLOW_DIR)/final_fast.spef

check-clocks: $(FLOW_DIR)/final.def $(SPEF_FILES)
	$(ROUTED_CHECK_ENV) $(PNR) -log $(FLOW_DIR)/logs/check_clocks.log scripts/check_clocks.tcl > /dev/null; \
		status=$$?; sed -n '/^clock  /,$$p' $(FLOW_DIR)/logs/check_clocks.log; exit $$status

$(FLOW_DIR)/gray_skew.txt: $(FLOW_DIR)/final.def $(SPEF_FILES) scripts/gray_skew.tcl scripts/routed_design.tcl
	$(ROUTED_CHECK_ENV) GRAY_REPORT=$@ $(PNR) -log $(FLOW_DIR)/logs/gray_skew.log scripts/gray_skew.tcl > /dev/null \
		|| { tail -22 $(FLOW_DIR)/logs/gray_skew.log; rm -f $@; exit 1; }
	@cat $@

gray-skew: $(FLOW_DIR)/gray_skew.txt

early: $(PLACED).odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED).def --out build/flow_early

include tools/equivalence.mk

clean-flow:
	rm -rf $(FLOW_DIR)
include eco/eco.mk
include verify.mk
include scan.mk
include handoff.mk
include grade100/grade.mk
include eco/status_word/status_word.mk
include lowpower/lowpower.mk
include widemap/widemap.mk
include align80/align80.mk
include analyses.mk
