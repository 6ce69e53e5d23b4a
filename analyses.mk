# ANALYSES OF RELEASE 2.0
# Each target reads a finished layout or the PDK and writes into build/docs_review/. None of them
# builds a layout: a missing input fails the target.
ANALYSIS_DIR := build/docs_review
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

.PHONY: settling spare-table crossing-paths

# SYNCHRONIZER SETTLING
# The simulator runs in the output folder, because the device models write a note file where they run.
settling:
	@mkdir -p $(ANALYSIS_DIR)
	cd $(ANALYSIS_DIR) && ngspice -b $(CURDIR)/spice/settling.sp > settling.log 2>&1 \
		|| { tail -20 settling.log; exit 1; }
	@grep -E '^(nominal_clock_to_q_s|balance_point_s|offset_s|fit_points|tau_s|aperture_one_side_s) ' \
		$(ANALYSIS_DIR)/settling.log > $(ANALYSIS_DIR)/settling.txt
	@grep -q '^offset_s 1e-16 clock_to_q_s [0-9]' $(ANALYSIS_DIR)/settling.txt \
		&& grep -q '^fit_points 9$$' $(ANALYSIS_DIR)/settling.txt \
		&& grep -Eq '^tau_s [0-9.]+[eE]-1[01]$$' $(ANALYSIS_DIR)/settling.txt \
		|| { echo "settling: incomplete results in $(ANALYSIS_DIR)/settling.log"; exit 1; }
	@cat $(ANALYSIS_DIR)/settling.txt

# SPARE PLACEMENT
# Release 2.0's spare groups against its function's cells, and the drive of each spare master at the
# design's slew limit at ss.
SPARE_DEF ?= $(GRADE_FLOW_DIR)/final.def

spare-table:
	@mkdir -p $(ANALYSIS_DIR)
	python3 scripts/spare_table.py --def $(SPARE_DEF) --lef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef \
		--lib $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib > $(ANALYSIS_DIR)/spare_table.txt
	@cat $(ANALYSIS_DIR)/spare_table.txt

# CROSSING PATHS
# The storage read paths of a routed layout, stage by stage, and the synchronizers' settling time, in
# each mode at ss. Release 1.0's layout takes CROSSING_FLOW_DIR=build/pnr CROSSING_SDC_DIR=constraints.
CROSSING_FLOW_DIR ?= $(GRADE_FLOW_DIR)
CROSSING_NAME ?= grade100
CROSSING_SDC_DIR ?= $(GRADE_SDC_DIR)

crossing-paths:
	@mkdir -p $(ANALYSIS_DIR)
	@for mode in func shift; do \
		ROUTED_DEF=$(CROSSING_FLOW_DIR)/final.def SPEF_SLOW=$(CROSSING_FLOW_DIR)/final_slow.spef \
			VIEWS_DIR=$(CROSSING_FLOW_DIR)/views MODE_SDC_DIR=$(CROSSING_SDC_DIR) ROUTED_CORNER=slow \
			CROSSING_MODE=$$mode CROSSING_REPORT=$(ANALYSIS_DIR)/crossing_$(CROSSING_NAME)_$$mode.txt \
			$(PNR) -log $(ANALYSIS_DIR)/crossing_$(CROSSING_NAME)_$$mode.log scripts/crossing_paths.tcl > /dev/null \
			|| { tail -5 $(ANALYSIS_DIR)/crossing_$(CROSSING_NAME)_$$mode.log; exit 1; }; \
		grep -E "slack \(" $(ANALYSIS_DIR)/crossing_$(CROSSING_NAME)_$$mode.txt | head -1; \
		grep -E '^(lane|synchronizers)' $(ANALYSIS_DIR)/crossing_$(CROSSING_NAME)_$$mode.txt; \
	done
