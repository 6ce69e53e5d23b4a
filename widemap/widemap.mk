# RELEASE 3.3, THE WORD-WIDE SURFACE MAP
# Release 2.2 with the surface map in the 32x256 macro, four entries a word, so that a SURFACE read gives
# one beat a cycle, and with four mends in the lane alignment, on new base layers in the same slot.
# Its sources are release 2.2's copy with the patches of widemap/ on top. Every rule is the grade's,
# run in a sub-make on the release's own folder, settings and configuration, so wm-NAME runs
# grade-NAME for release 3.3.
WM_DIR ?= build/widemap
WM_SOURCE := widemap
WM_PATCHES := $(LP_PATCHES) $(wildcard $(WM_SOURCE)/*.patch)
WM_CONFIG := signoff/bottrop_vre_100_widemap.toml
WM_SIGNOFF_DIR ?= build

# The abstract and pin order file of release 3.3 must equal release 2.0's.
WM_BASE_HANDOFF_DIR ?= build/grade100/handoff
WM_MAKE = $(MAKE) --no-print-directory GRADE_DIR=$(WM_DIR) GRADE_PATCHES="$(WM_PATCHES)" \
	GRADE_SETTINGS_FILE=$(WM_SOURCE)/config.mk GRADE_CONFIG=$(WM_CONFIG) GRADE_SIGNOFF_NAME=wm \
	GRADE_SIGNOFF_DIR=$(WM_SIGNOFF_DIR) GRADE_RELEASE_HANDOFF_DIR=$(WM_BASE_HANDOFF_DIR) \
	GRADE_RELEASE_NAME="release 2.0"

WM_TARGETS := copy synth place clock global-route route final closure paths bench coverage mutants \
	equivalence early checks check-floorplan check-clocks gray-skew scan-shift four-state four-state-netlist \
	four-state-final capture-hold picture picture-spares handoff handoff-check signoff case-reorder-chain \
	case-flop-off-scan-enable case-chain-ends-on-sync case-memory-gate-open-in-shift \
	case-memory-gate-sce-on-scan-en case-map-turned case-map-port1-clocked

.PHONY: $(addprefix wm-,$(WM_TARGETS))

$(addprefix wm-,$(WM_TARGETS)):
	+$(WM_MAKE) $(patsubst wm-%,grade-%,$@)

# SPARE GROUPS
# Release 3.3's groups against its function's cells, with the group count from the spare stage.
.PHONY: wm-spare-table

wm-spare-table:
	+$(MAKE) --no-print-directory spare-table SPARE_DEF=$(WM_DIR)/pnr/final.def SPARE_TABLE_NAME=spare_table_wm \
		SPARE_TABLE_OPTIONS="--groups-report $(WM_DIR)/pnr/reports/spare_groups.txt --masters nand2_2 mux2_2 inv_2 buf_4 sdfrtp_1"
