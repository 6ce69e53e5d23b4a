# LAYOUT OF RELEASE 2.1
# A copy of release 2.0's final DEF takes the change in spare and existing cells. Only the nets whose
# pins change are routed, in a session where every other net is held as special wiring, and their
# wiring is spliced into the release's DEF text.
SW_RELEASE_NETLIST := $(GRADE_SYNTH_DIR)/$(DESIGN_NAME).synth.v
SW_RELEASE_DEF := $(GRADE_FLOW_DIR)/final.def
SW_VIEWS_DIR := $(SW_LAYOUT_DIR)/views
SW_VIEW_LEFS := $(foreach name,$(SRAM_NAMES),$(SW_VIEWS_DIR)/$(name).lef)
SW_REPORTS := $(SW_LAYOUT_DIR)/reports
SW_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: sw-changes sw-layout sw-net-report

# GATE-LEVEL CHANGE LIST
# The endpoints whose cones differ between release 2.0's netlist and the copy's, and the layout nets
# that rectify them, each as its old function with one term cleared.
$(SW_REPORTS)/changes.key: FORCE
	$(call key,$(SW_RELEASE_NETLIST) $(SW_NETLIST) $(SW_RELEASE_DEF) $(SW_LIBERTY) $(SW_SOURCE)/changes.py eco/cones.py,)

$(SW_REPORTS)/gate_changes.tcl $(SW_REPORTS)/gate_changes.txt &: $(SW_REPORTS)/changes.key
	python3 $(SW_SOURCE)/changes.py $(SW_RELEASE_NETLIST) $(SW_NETLIST) $(SW_RELEASE_DEF) --liberty $(SW_LIBERTY) \
		--report $(SW_REPORTS)/gate_changes.txt --tcl $(SW_REPORTS)/gate_changes.tcl

sw-changes: $(SW_REPORTS)/gate_changes.tcl

# CHANGE ON THE ROUTED DATABASE
$(SW_LAYOUT_DIR)/1_route.key: $(SW_REPORTS)/gate_changes.tcl FORCE
	$(call key,$(SW_RELEASE_DEF) $(SW_REPORTS)/gate_changes.tcl $(SW_SOURCE)/eco.tcl $(SW_VIEW_LEFS) tools/tools.mk,SIGNAL_LAYERS ANTENNA_MARGIN MAX_FANOUT)

$(SW_LAYOUT_DIR)/1_route.def: $(SW_LAYOUT_DIR)/1_route.key
	@mkdir -p $(SW_LAYOUT_DIR)/logs $(SW_LAYOUT_DIR)/route
	cp $(SW_RELEASE_DEF) $(SW_LAYOUT_DIR)/0_release.def
	VIEWS_DIR=$(SW_VIEWS_DIR) SW_DEF_IN=$(SW_LAYOUT_DIR)/0_release.def SW_CHANGES=$(SW_REPORTS)/gate_changes.tcl \
		SW_OUT_DIR=$(SW_LAYOUT_DIR)/route $(PNR) -log $(SW_LAYOUT_DIR)/logs/1_route.log $(SW_SOURCE)/eco.tcl > /dev/null \
		|| { tail -20 $(SW_LAYOUT_DIR)/logs/1_route.log; exit 1; }
	@grep -E "^(eco|router|antennas):" $(SW_LAYOUT_DIR)/logs/1_route.log
	cp $(SW_LAYOUT_DIR)/route/reports/change_list.tsv $(SW_LAYOUT_DIR)/route/reports/eco.txt $(SW_REPORTS)/
	mv $(SW_LAYOUT_DIR)/route/route.def $@

# SPLICE
# Every line of the release's DEF is kept but the entries of the changed nets and the net count.
$(SW_LAYOUT_DIR)/final.key: $(SW_LAYOUT_DIR)/1_route.def FORCE
	$(call key,$(SW_LAYOUT_DIR)/0_release.def $(SW_LAYOUT_DIR)/1_route.def $(SW_LAYOUT_DIR)/route/reports/changed_nets.txt $(SW_SOURCE)/splice.py $(SW_SOURCE)/database.tcl tools/tools.mk,)

$(SW_LAYOUT_DIR)/final.def $(SW_LAYOUT_DIR)/final.odb &: $(SW_LAYOUT_DIR)/final.key
	python3 $(SW_SOURCE)/splice.py $(SW_LAYOUT_DIR)/0_release.def $(SW_LAYOUT_DIR)/1_route.def \
		$(SW_LAYOUT_DIR)/route/reports/changed_nets.txt $(SW_LAYOUT_DIR)/final.def
	VIEWS_DIR=$(SW_VIEWS_DIR) SW_DEF=$(SW_LAYOUT_DIR)/final.def SW_CHANGE_LIST=$(SW_REPORTS)/change_list.tsv \
		SW_ODB=$(SW_LAYOUT_DIR)/final.odb $(PNR) -log $(SW_LAYOUT_DIR)/logs/2_database.log $(SW_SOURCE)/database.tcl > /dev/null \
		|| { tail -20 $(SW_LAYOUT_DIR)/logs/2_database.log; exit 1; }
	@grep -E "^database:" $(SW_LAYOUT_DIR)/logs/2_database.log

sw-layout: $(SW_LAYOUT_DIR)/final.odb
