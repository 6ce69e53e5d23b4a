# RELEASE 2.2, POWER RECOVERY OF THE 100 MHZ GRADE
# Release 2.1's function at the grade's clocks, on new base layers in the same slot, with every macro
# clock gated by its access and a clock tree built for power. Its sources are release 2.1's copy with
# the patches of lowpower/ on top. Every rule is the grade's, run in a sub-make on the release's own
# folder, settings and configuration, so lp-NAME runs grade-NAME for release 2.2.
LP_DIR ?= build/lowpower
LP_SOURCE := lowpower
LP_PATCHES := $(wildcard $(ECO_SOURCE)/*.patch) $(wildcard grade100/*.patch) $(wildcard $(SW_SOURCE)/*.patch) \
	$(wildcard $(LP_SOURCE)/*.patch)
LP_CONFIG := signoff/bottrop_vre_100_lp.toml
LP_SIGNOFF_DIR ?= build

# The abstract and pin order file of release 2.2 must equal release 2.0's.
LP_BASE_HANDOFF_DIR ?= build/grade100/handoff
LP_MAKE = $(MAKE) --no-print-directory GRADE_DIR=$(LP_DIR) GRADE_PATCHES="$(LP_PATCHES)" \
	GRADE_SETTINGS_FILE=$(LP_SOURCE)/config.mk GRADE_CONFIG=$(LP_CONFIG) GRADE_SIGNOFF_NAME=lp \
	GRADE_SIGNOFF_DIR=$(LP_SIGNOFF_DIR) GRADE_RELEASE_HANDOFF_DIR=$(LP_BASE_HANDOFF_DIR) \
	GRADE_RELEASE_NAME="release 2.0"

LP_TARGETS := copy synth place clock global-route route final closure paths bench coverage mutants \
	equivalence early checks check-floorplan check-clocks gray-skew scan-shift four-state four-state-netlist \
	capture-hold picture picture-spares handoff handoff-check signoff case-reorder-chain case-flop-off-scan-enable \
	case-chain-ends-on-sync case-memory-gate-open-in-shift case-memory-gate-sce-on-scan-en

.PHONY: $(addprefix lp-,$(LP_TARGETS))

$(addprefix lp-,$(LP_TARGETS)):
	+$(LP_MAKE) $(patsubst lp-%,grade-%,$@)

# SPARE GROUPS
# Release 2.2's groups against its function's cells, with the group count from the spare stage.
.PHONY: lp-spare-table

lp-spare-table:
	+$(MAKE) --no-print-directory spare-table SPARE_DEF=$(LP_DIR)/pnr/final.def SPARE_TABLE_NAME=spare_table_lp \
		SPARE_TABLE_OPTIONS="--groups-report $(LP_DIR)/pnr/reports/spare_groups.txt --masters nand2_2 mux2_2 inv_2 buf_4 sdfrtp_1"

# CLOCK TREE CELLS OF RELEASES 2.0 AND 2.2
# Each tree with the power of its release's whole sign-off on the bench workload.
LP_TREE_GRADE_POWER ?= $(GRADE_SIGNOFF_DIR)/signoff_grade/power/instances.tsv
LP_TREE_POWER ?= $(LP_SIGNOFF_DIR)/signoff_lp/power/instances.tsv

.PHONY: lp-clock-tree-cells

lp-clock-tree-cells:
	@mkdir -p $(POWER_DIR)
	python3 scripts/clock_tree_cells.py \
		--layout 2.0 $(GRADE_FLOW_DIR)/final.def $(GRADE_FLOW_DIR)/9_clock_tree.key $(GRADE_FLOW_DIR)/final_slow.spef \
			$(LP_TREE_GRADE_POWER) \
		--layout 2.2 $(LP_DIR)/pnr/final.def $(LP_DIR)/pnr/9_clock_tree.key $(LP_DIR)/pnr/final_slow.spef $(LP_TREE_POWER) \
		--lef $(POWER_LEFS) --liberty $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
			$(foreach name,$(SRAM_NAMES),$(GRADE_FLOW_DIR)/views/$(name)_TT_1p8V_25C.lib) \
		> $(POWER_DIR)/clock_tree_cells_lp.txt || { tail -5 $(POWER_DIR)/clock_tree_cells_lp.txt; exit 1; }
	@cat $(POWER_DIR)/clock_tree_cells_lp.txt
