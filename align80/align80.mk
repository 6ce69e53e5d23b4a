# RELEASE 1.2, THE ALIGNER MENDS AT 80 MHZ
# Release 1.1's function with the three mends of releases 3.1 and 3.2 and the fresh-lane wait of
# release 3.3 in the lane alignment, at the 12.5 ns core clock, on new base layers in release 1.0's
# slot. Its sources are release 1.1's copy with the aligner patches of widemap/ and the release's own
# bench patch. Every rule is the grade's, run in a sub-make on the release's own folder, settings,
# constraints and configuration, so al-NAME runs grade-NAME for release 1.2.
AL_DIR ?= build/align80
AL_SOURCE := align80
AL_PATCHES := $(wildcard $(ECO_SOURCE)/*.patch) $(addprefix $(WM_SOURCE)/,rtl_resets.patch rtl_stop.patch rtl_wait.patch) \
	$(wildcard $(AL_SOURCE)/*.patch)
AL_CONFIG := signoff/bottrop_vre_align80.toml
AL_SIGNOFF_DIR ?= build

# The abstract and pin order file of release 1.2 must equal release 1.0's.
AL_BASE_HANDOFF_DIR ?= build/handoff
AL_MAKE = $(MAKE) --no-print-directory GRADE_DIR=$(AL_DIR) GRADE_PATCHES="$(AL_PATCHES)" \
	GRADE_SETTINGS_FILE=$(AL_SOURCE)/config.mk GRADE_CONFIG=$(AL_CONFIG) GRADE_SIGNOFF_NAME=al \
	GRADE_SIGNOFF_DIR=$(AL_SIGNOFF_DIR) GRADE_RELEASE_HANDOFF_DIR=$(AL_BASE_HANDOFF_DIR) \
	GRADE_RELEASE_NAME="release 1.0" GRADE_SDC_DIR=constraints GRADE_CORE_PERIOD_NS=12.5

AL_TARGETS := copy synth place clock global-route route final closure paths bench coverage mutants \
	equivalence early checks check-floorplan check-clocks gray-skew scan-shift four-state four-state-netlist \
	four-state-final capture-hold picture picture-spares handoff handoff-check signoff case-reorder-chain \
	case-flop-off-scan-enable case-chain-ends-on-sync

.PHONY: $(addprefix al-,$(AL_TARGETS))

$(addprefix al-,$(AL_TARGETS)):
	+$(AL_MAKE) $(patsubst al-%,grade-%,$@)
