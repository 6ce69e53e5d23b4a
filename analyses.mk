# ANALYSES OF RELEASES 2.0 TO 3.3
# Each target reads a finished layout, a sign-off's reports or the PDK. The settling, spare and
# crossing rules write into build/docs_review/, the power and clock tree rules into build/docs_power/.
# None of them builds a layout or runs a sign-off: a missing input fails the target.
ANALYSIS_DIR := build/docs_review
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

.PHONY: settling spare-table crossing-paths

# SYNCHRONIZER SETTLING
# Each deck runs on the kit's cell netlists, which have no layout parasitics, and on netlists that Magic
# extracts from the kit's cell layouts. The simulator runs in the output folder, because the device
# models write a note file where they run, and the four runs go side by side on one thread each. Magic
# goes on with an empty cell when it cannot read a layout, so each extracted netlist must hold as many
# transistors as the kit's.
SETTLING_DIR ?= $(ANALYSIS_DIR)
SETTLING_DECK ?= spice/settling.sp
STAGES_DECK ?= spice/sync_stages.sp
EXTRACT_SCRIPT ?= spice/extract_cells.tcl
SETTLING_CELLS := sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfrtp_2
SETTLING_NUMBER := -?[0-9.]+([eE][-+]?[0-9]+)?
SETTLING_LINES := nominal_clock_to_q_s|balance_point_s|offset_s|missed_offset_s|fit_points|tau_s|aperture_one_side_s|clock_to_q_s|setup_s|settling_s

settling:
	@mkdir -p $(SETTLING_DIR)
	cd $(SETTLING_DIR) && rm -f $(addsuffix .spice,$(SETTLING_CELLS)) $(addsuffix .ext,$(SETTLING_CELLS)) \
		&& magic -dnull -noconsole -rcfile $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc \
		$(abspath $(EXTRACT_SCRIPT)) < /dev/null > extract.log 2>&1 || { tail -n 20 extract.log; exit 1; }

	@cd $(SETTLING_DIR) && for cell in $(SETTLING_CELLS); do \
		kit=$$(awk "/^.subckt $$cell /,/^.ends/" $(KIT_CELLS)/spice/sky130_fd_sc_hd.spice | grep -c '^X'); \
		extracted=$$(awk "/^.subckt $$cell /,/^.ends/" $$cell.spice 2> /dev/null | grep -c '^X'); \
		test $$kit -gt 0 && test $$kit -eq $$extracted \
			|| { echo "settling: $$cell extracted with $$extracted transistors against $$kit in the kit"; exit 1; }; \
	done
	cd $(SETTLING_DIR) && cat $(addsuffix .spice,$(SETTLING_CELLS)) > extracted_cells.spice \
		&& sed 's|^\.include .*/sky130_fd_sc_hd\.spice$$|.include extracted_cells.spice|' $(abspath $(SETTLING_DECK)) > settling_extracted.sp \
		&& sed 's|^\.include .*/sky130_fd_sc_hd\.spice$$|.include extracted_cells.spice|' $(abspath $(STAGES_DECK)) > stages_extracted.sp \
		&& grep -q '^\.include extracted_cells\.spice$$' settling_extracted.sp \
		&& grep -q '^\.include extracted_cells\.spice$$' stages_extracted.sp

	cd $(SETTLING_DIR) && export OMP_NUM_THREADS=1 && { \
			ngspice -b $(abspath $(SETTLING_DECK)) > settling_kit.log 2>&1 & runs=$$!; \
			ngspice -b $(abspath $(STAGES_DECK)) > stages_kit.log 2>&1 & runs="$$runs $$!"; \
			ngspice -b settling_extracted.sp > settling_extracted.log 2>&1 & runs="$$runs $$!"; \
			ngspice -b stages_extracted.sp > stages_extracted.log 2>&1 & runs="$$runs $$!"; \
			failed=0; for run in $$runs; do wait $$run || failed=1; done; test $$failed -eq 0; } \
		|| { tail -n 20 settling_kit.log stages_kit.log settling_extracted.log stages_extracted.log; exit 1; }

	@cd $(SETTLING_DIR) && for netlist in kit extracted; do \
		grep -hE '^($(SETTLING_LINES)) ' settling_$$netlist.log stages_$$netlist.log | sed "s/^/$$netlist /"; \
	done > settling.txt; \
	number='$(SETTLING_NUMBER)'; \
	test $$(grep -Ec "^(kit|extracted) nominal_clock_to_q_s (rise|fall) $$number$$" settling.txt) -eq 4 \
		&& test $$(grep -Ec "^(kit|extracted) offset_s (rise|fall) [0-9e-]+ clock_to_q_s $$number$$" settling.txt) -eq 52 \
		&& test $$(grep -Ec "^(kit|extracted) offset_s (rise|fall) 1e-16 clock_to_q_s $$number$$" settling.txt) -eq 4 \
		&& test $$(grep -Ec "^(kit|extracted) missed_offset_s (rise|fall) [0-9e-]+ q_excursion_v $$number$$" settling.txt) -eq 12 \
		&& test $$(grep -Ec "^(kit|extracted) fit_points (rise|fall) 9$$" settling.txt) -eq 4 \
		&& test $$(grep -Ec "^(kit|extracted) tau_s (rise|fall) [0-9.]+[eE]-1[01]$$" settling.txt) -eq 4 \
		&& test $$(grep -Ec "^(kit|extracted) aperture_one_side_s (rise|fall) [0-9.]+[eE]-1[0-3]$$" settling.txt) -eq 4 \
		&& test $$(grep -Ec "^(kit|extracted) clock_to_q_s (rise|fall) sdfrtp_1 into sdfrtp_[12] [0-9.]+[eE]-10$$" settling.txt) -eq 8 \
		&& test $$(grep -Ec "^(kit|extracted) setup_s (rise|fall) sdfrtp_[12] [0-9.]+[eE]-1[01]$$" settling.txt) -eq 8 \
		&& test $$(grep -Ec "^(kit|extracted) settling_s (core|lane) [0-9.]+ sdfrtp_1 sdfrtp_[12] [0-9.]+[eE]-0[89]$$" settling.txt) -eq 8 \
		|| { echo "settling: incomplete results in $(SETTLING_DIR)"; exit 1; }
	@cat $(SETTLING_DIR)/settling.txt

# SPARE PLACEMENT
# Release 2.0's spare groups against its function's cells, and the drive of each spare master at the
# design's slew limit at ss.
SPARE_DEF ?= $(GRADE_FLOW_DIR)/final.def
SPARE_TABLE_NAME ?= spare_table
SPARE_TABLE_OPTIONS ?=

spare-table:
	@mkdir -p $(ANALYSIS_DIR)
	python3 scripts/spare_table.py --def $(SPARE_DEF) --lef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef \
		--lib $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SPARE_TABLE_OPTIONS) > $(ANALYSIS_DIR)/$(SPARE_TABLE_NAME).txt
	@cat $(ANALYSIS_DIR)/$(SPARE_TABLE_NAME).txt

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

# POWER BY GROUP AND UNIT
# Reads the per-instance power and the activity of a sign-off, release 2.1's whole one by default,
# and fails unless the groups and the units add up to its power_mw, and to the recorded figure where
# POWER_RECORD names a record. Nothing is rerun. The macro accesses are counted in core cycles of
# POWER_CORE_PERIOD_NS.
POWER_DIR := build/docs_power
POWER_SIGNOFF ?= $(SW_SIGNOFF_DIR)/signoff_sw
POWER_DEF ?= $(SW_LAYOUT_DIR)/final.def
POWER_NAME ?= bottrop_vre_100-eco1
POWER_LIMITS ?= signoff/bottrop_vre_100.limits.toml
POWER_RECORD ?= runs/signoff.csv
POWER_CORE_PERIOD_NS ?= $(GRADE_PERIOD_NS)
POWER_TABLE ?= power_groups
POWER_OPTIONS ?=
POWER_LEFS := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(foreach name,$(SRAM_NAMES),$(GRADE_FLOW_DIR)/views/$(name).lef)

.PHONY: power-groups power-groups-lp power-groups-wm clock-tree-cells clock-tree-cells-wm

power-groups:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_groups.py --instances $(POWER_SIGNOFF)/power/instances.tsv --def $(POWER_DEF) \
		--lef $(POWER_LEFS) --activity $(POWER_SIGNOFF)/activity/activity.tcl --report $(POWER_SIGNOFF)/report.json \
		--limits $(POWER_LIMITS) $(if $(POWER_RECORD),--record $(POWER_RECORD)) --name $(POWER_NAME) \
		--core-period-ns $(POWER_CORE_PERIOD_NS)$(if $(POWER_OPTIONS), $(POWER_OPTIONS)) > $(POWER_DIR)/$(POWER_TABLE).txt \
		|| { tail -5 $(POWER_DIR)/$(POWER_TABLE).txt; exit 1; }
	@cat $(POWER_DIR)/$(POWER_TABLE).txt

# Release 2.2 from its whole sign-off, with its memory clock gates as a group of their own.
LP_POWER_SIGNOFF ?= $(LP_SIGNOFF_DIR)/signoff_lp

power-groups-lp:
	+$(MAKE) --no-print-directory power-groups POWER_SIGNOFF=$(LP_POWER_SIGNOFF) \
		POWER_DEF=$(LP_DIR)/pnr/final.def POWER_NAME=bottrop_vre_100-lp POWER_LIMITS=signoff/bottrop_vre_100_lp.limits.toml \
		POWER_TABLE=power_groups_lp

# Release 3.3 from its whole sign-off, with its groups against release 2.2's and each macro's clock
# pulses at the energy of its view. The macros' pin directions and energies come from the kit, since
# the two releases' run-time views hold different masters.
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
WM_POWER_SIGNOFF ?= $(WM_SIGNOFF_DIR)/signoff_wm

power-groups-wm:
	+$(MAKE) --no-print-directory power-groups POWER_SIGNOFF=$(WM_POWER_SIGNOFF) POWER_DEF=$(WM_DIR)/pnr/final.def \
		POWER_NAME=bottrop_vre_100-widemap POWER_LIMITS=signoff/bottrop_vre_100_widemap.limits.toml POWER_TABLE=power_groups_wm \
		POWER_LEFS="$(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(wildcard $(SRAM_KIT)/lef/sky130_sram_*.lef)" \
		POWER_OPTIONS="--base bottrop_vre_100-lp $(LP_POWER_SIGNOFF)/power/instances.tsv $(LP_DIR)/pnr/final.def \
			$(LP_POWER_SIGNOFF)/report.json signoff/bottrop_vre_100_lp.limits.toml \
			--liberty $(wildcard $(SRAM_KIT)/lib/sky130_sram_*_TT_1p8V_25C.lib)"

# CLOCK TREE CELLS OF RELEASES 1.0 AND 2.0
# Each final DEF is traced from the clock ports, with the settings from its clock tree stage's key,
# wire capacitance from the flow's slow extraction and pin capacitance from the typical Liberty.
# The tree cells take their power from each release's whole sign-off, at its own clock period.
TREE_BASE_DIR ?= build/pnr
TREE_BASE_POWER ?= build/signoff_full/power/instances.tsv
TREE_GRADE_POWER ?= $(GRADE_SIGNOFF_DIR)/signoff_grade/power/instances.tsv

clock-tree-cells:
	@mkdir -p $(POWER_DIR)
	python3 scripts/clock_tree_cells.py \
		--layout 1.0 $(TREE_BASE_DIR)/final.def $(TREE_BASE_DIR)/9_clock_tree.key $(TREE_BASE_DIR)/final_slow.spef \
			$(TREE_BASE_POWER) \
		--layout 2.0 $(GRADE_FLOW_DIR)/final.def $(GRADE_FLOW_DIR)/9_clock_tree.key $(GRADE_FLOW_DIR)/final_slow.spef \
			$(TREE_GRADE_POWER) \
		--lef $(POWER_LEFS) --liberty $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
			$(foreach name,$(SRAM_NAMES),$(GRADE_FLOW_DIR)/views/$(name)_TT_1p8V_25C.lib) \
		> $(POWER_DIR)/clock_tree_cells.txt || { tail -5 $(POWER_DIR)/clock_tree_cells.txt; exit 1; }
	@cat $(POWER_DIR)/clock_tree_cells.txt

# CLOCK TREE CELLS OF RELEASES 2.2 AND 3.3
# Each tree with the power of its release's whole sign-off on the bench workload. The macros' pin
# directions and capacitance come from the kit, for the masters of both releases.
WM_TREE_POWER ?= $(WM_SIGNOFF_DIR)/signoff_wm/power/instances.tsv

clock-tree-cells-wm:
	@mkdir -p $(POWER_DIR)
	python3 scripts/clock_tree_cells.py \
		--layout 2.2 $(LP_DIR)/pnr/final.def $(LP_DIR)/pnr/9_clock_tree.key $(LP_DIR)/pnr/final_slow.spef $(LP_TREE_POWER) \
		--layout 3.3 $(WM_DIR)/pnr/final.def $(WM_DIR)/pnr/9_clock_tree.key $(WM_DIR)/pnr/final_slow.spef $(WM_TREE_POWER) \
		--lef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(wildcard $(SRAM_KIT)/lef/sky130_sram_*.lef) \
		--liberty $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(wildcard $(SRAM_KIT)/lib/sky130_sram_*_TT_1p8V_25C.lib) \
		> $(POWER_DIR)/clock_tree_cells_wm.txt || { tail -5 $(POWER_DIR)/clock_tree_cells_wm.txt; exit 1; }
	@cat $(POWER_DIR)/clock_tree_cells_wm.txt
