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

include tools/eco_route.mk

.PHONY: sw-changes sw-layout sw-net-report

# The copy's netlist and views come from its own sub-make, which includes this file too.
ifneq ($(SYNTH_DIR),$(SW_SYNTH_DIR))
$(SW_NETLIST): $(SW_DESIGN)
	+$(SW_MAKE) synth
endif

ifneq ($(FLOW_DIR),$(SW_LAYOUT_DIR))
$(SW_VIEW_LEFS) &:
	+$(SW_MAKE) views
endif

# GATE-LEVEL CHANGE LIST
# The endpoints whose cones differ between release 2.0's netlist and the copy's, and the layout nets
# that rectify them, each as its old function with one term cleared.
$(SW_REPORTS)/changes.key: $(SW_NETLIST) FORCE
	$(call key,$(SW_RELEASE_NETLIST) $(SW_NETLIST) $(SW_RELEASE_DEF) $(SW_LIBERTY) $(SW_SOURCE)/changes.py eco/cones.py,)

$(SW_REPORTS)/gate_changes.tcl $(SW_REPORTS)/gate_changes.txt &: $(SW_REPORTS)/changes.key
	python3 $(SW_SOURCE)/changes.py $(SW_RELEASE_NETLIST) $(SW_NETLIST) $(SW_RELEASE_DEF) --liberty $(SW_LIBERTY) \
		--report $(SW_REPORTS)/gate_changes.txt --tcl $(SW_REPORTS)/gate_changes.tcl

sw-changes: $(SW_REPORTS)/gate_changes.tcl

# CHANGE ON THE ROUTED DATABASE
$(SW_LAYOUT_DIR)/1_route.key: $(SW_REPORTS)/gate_changes.tcl $(SW_VIEW_LEFS) FORCE
	$(call key,$(SW_RELEASE_DEF) $(SW_REPORTS)/gate_changes.tcl $(SW_SOURCE)/eco.tcl $(SW_VIEW_LEFS) tools/tools.mk tools/eco_route.mk,SIGNAL_LAYERS ANTENNA_MARGIN MAX_FANOUT ECO_ROUTE_OPTIONS)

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

# NEW NETS AND ENDPOINTS
# Load, slew and slack of every net in the change list, and the slack of the changed endpoints and of
# the slice_ready port's paths into them, on release 2.0's layout and on this one. Each layout is
# extracted as the sign-off does, and each corner is timed in a session of its own.
SW_TIMING_DIR := $(SW_LAYOUT_DIR)/timing
SW_REPORT_ENDPOINTS := u_packet_port.slice_data[28]$$_DFFE_PN0P_/D u_packet_port.bad_opcode$$_DFFE_PN0P_/D \
	$(foreach entry,0 1 2 3 4 5 6 7,u_packet_port.g_entry[$(entry)].held_beat[28]$$_DFF_P_/D)
SW_REPORT_PORTS := slice_ready
SW_TIMER_ENV = VIEWS_DIR=$(SW_VIEWS_DIR) FLOW_SDC=$(GRADE_SDC_DIR)/func.sdc SCAN_SDC=$(GRADE_SDC_DIR)/shift.sdc

sw-net-report: $(SW_LAYOUT_DIR)/final.odb $(SW_SOURCE)/net_report.tcl eco/corner_timing.tcl eco/extract.tcl
	@mkdir -p $(SW_TIMING_DIR)/release $(SW_TIMING_DIR)/change
	@for layout in release change; do \
		if [ $$layout = release ]; then base=$(GRADE_FLOW_DIR)/final; else base=$(SW_LAYOUT_DIR)/final; fi; \
		LAYOUT_DEF=$$base.def SPEF_DIR=$(SW_TIMING_DIR)/$$layout VIEWS_DIR=$(SW_VIEWS_DIR) \
			openroad -no_init -no_splash -exit eco/extract.tcl > $(SW_TIMING_DIR)/$$layout/extract.log 2>&1 \
			|| { tail -5 $(SW_TIMING_DIR)/$$layout/extract.log; exit 1; }; \
		for corner in slow fast; do \
			$(SW_TIMER_ENV) NET_REPORT_CORNER=$$corner NET_REPORT_DB=$$base.odb NET_REPORT_SPEF=$(SW_TIMING_DIR)/$$layout/$$corner.spef \
				NET_REPORT_NETS="$$(awk '$$1 == "net" {print $$2}' $(SW_REPORTS)/change_list.tsv)" \
				NET_REPORT_ENDPOINTS='$(SW_REPORT_ENDPOINTS)' NET_REPORT_PORTS='$(SW_REPORT_PORTS)' \
				NET_REPORT_FILE=$(SW_REPORTS)/nets_$${layout}_$$corner.tsv \
				$(PNR) -log $(SW_TIMING_DIR)/$$layout/$$corner.log $(SW_SOURCE)/net_report.tcl > /dev/null \
				|| { tail -5 $(SW_TIMING_DIR)/$$layout/$$corner.log; exit 1; }; \
		done; \
	done
	@cat $(SW_REPORTS)/nets_*_*.tsv
