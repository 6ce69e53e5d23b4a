# RELEASE 2.0, THE 100 MHZ GRADE
# Release 1.1's function on new base layers at a 10 ns core clock, in release 1.0's slot. Its sources
# are a copy of rtl/ and tb/ with release 1.1's patches and the grade's own, and its flow is the
# release's stages in sub-makes on folders of its own, with the outline of release 1.0.
GRADE_DIR := build/grade100
GRADE_SOURCE := grade100
GRADE_PATCHES := $(wildcard $(ECO_SOURCE)/*.patch) $(wildcard $(GRADE_SOURCE)/*.patch)
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SDC_DIR := constraints/grade100
GRADE_FLOW_DIR := $(GRADE_DIR)/pnr
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth

# The grade's period is the one that its functional SDC states.
GRADE_PERIOD_NS := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(GRADE_SDC_DIR)/func.sdc)

# Release 2.2 runs these rules on its own copy and settings, through GRADE_DIR, GRADE_PATCHES and
# GRADE_SETTINGS_FILE.
GRADE_SETTINGS_FILE ?= $(GRADE_SOURCE)/config.mk
include $(GRADE_SETTINGS_FILE)

.PHONY: grade-copy grade-synth grade-place grade-clock grade-global-route grade-route grade-final grade-closure

# PATCHED COPY
$(GRADE_DIR)/copy.key: FORCE
	$(call key,design.json $(shell find rtl tb -type f | sort) $(GRADE_PATCHES) $(GRADE_SDC_DIR)/func.sdc eco/copy_design.py,GRADE_PERIOD_NS)

$(GRADE_DESIGN): $(GRADE_DIR)/copy.key
	rm -rf $(GRADE_DIR)/rtl $(GRADE_DIR)/tb
	cp -r rtl tb $(GRADE_DIR)/
	cp design.json $@
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_DIR) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/copy_design.py $@ $(GRADE_DIR) $(GRADE_PERIOD_NS) $(GRADE_SDC_DIR)/func.sdc

grade-copy: $(GRADE_DESIGN)

# LAYOUT
# Every stage of the release's flow, on the grade's netlist, constraints and settings.
GRADE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_SYNTH_DIR) \
	FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_SDC=$(GRADE_SDC_DIR)/func.sdc SCAN_SDC=$(GRADE_SDC_DIR)/shift.sdc MODE_SDC_DIR=$(GRADE_SDC_DIR) \
	SDC_FILES="$(wildcard constraints/*.sdc $(GRADE_SDC_DIR)/*.sdc)" $(GRADE_SETTINGS)

grade-synth: $(GRADE_DESIGN)
	+$(GRADE_MAKE) synth

grade-place: $(GRADE_DESIGN)
	+$(GRADE_MAKE) place

grade-clock: $(GRADE_DESIGN)
	+$(GRADE_MAKE) clock

grade-global-route: $(GRADE_DESIGN)
	+$(GRADE_MAKE) global-route

grade-route: $(GRADE_DESIGN)
	+$(GRADE_MAKE) route

grade-final: $(GRADE_DESIGN)
	+$(GRADE_MAKE) eco final

# Worst slack of each path class on the routed layout, with the flow's extraction.
grade-closure: $(GRADE_DESIGN)
	+$(GRADE_MAKE) closure CLOSURE_DIR=$(GRADE_DIR)/closure

# PATHS BY CLASS BEFORE ROUTING
# The closure table's classes on a stage database, with parasitics estimated from the placement. Each
# mode and corner is timed in a session of its own, and the closure table's join makes the table.
GRADE_STAGE ?= 8_detail_place
GRADE_STAGE_DIR = $(GRADE_DIR)/paths/$(GRADE_STAGE)

.PHONY: grade-paths

grade-paths: $(GRADE_FLOW_DIR)/$(GRADE_STAGE).odb
	@mkdir -p $(GRADE_STAGE_DIR)
	@rm -f $(GRADE_STAGE_DIR)/*.tsv
	@for mode in func shift; do \
		for corner in slow fast; do \
			STAGE_DB=$< CLOSURE_MODE=$$mode ROUTED_CORNER=$$corner CLOSURE_DIR=$(GRADE_STAGE_DIR) \
				MODE_SDC_DIR=$(GRADE_SDC_DIR) VIEWS_DIR=$(GRADE_FLOW_DIR)/views \
				$(PNR) -log $(GRADE_STAGE_DIR)/$${mode}_$$corner.log scripts/closure_table.tcl > /dev/null \
				|| { tail -5 $(GRADE_STAGE_DIR)/$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	@ROUTED_DEF=$< CLOSURE_DIR=$(GRADE_STAGE_DIR) tclsh scripts/closure_table.tcl

include $(GRADE_SOURCE)/checks.mk
include $(GRADE_SOURCE)/verify.mk

# PICTURE
# The grade's routed layout with its spare cells marked.
GRADE_PICTURE := $(GRADE_FLOW_DIR)/$(DESIGN_NAME)_spares.png

$(GRADE_PICTURE): $(GRADE_FLOW_DIR)/final.def $(GRADE_SOURCE)/picture.py flow/picture.py
	klayout -zz -r $(GRADE_SOURCE)/picture.py -rd lefs="$(GDS_LEFS)" -rd width=1400 -rd def_file=$< -rd png_file=$@ \
		-rd legend="spare cells" > $(GRADE_FLOW_DIR)/logs/picture_spares.log 2>&1 \
		|| { tail -20 $(GRADE_FLOW_DIR)/logs/picture_spares.log; exit 1; }

.PHONY: grade-picture-spares

grade-picture-spares: $(GRADE_DESIGN)
	+$(GRADE_MAKE) $(GRADE_PICTURE)
