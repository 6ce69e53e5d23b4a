# FUNCTIONAL ECO
# A change after release is a patch to a copy of the released sources and a script on the released
# routed database. The frozen sources and flow stay as they are, so the release still rebuilds.
ECO_NAME ?= no_surface
ECO_DIR := build/eco/$(ECO_NAME)
ECO_SOURCE := eco/$(ECO_NAME)
ECO_PATCHES := $(wildcard $(ECO_SOURCE)/*.patch)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).synth.v

.PHONY: eco-copy eco-bench eco-synth eco-functional eco-repair eco-layout-build eco-picture eco-signoff timer-gap

# PATCHED COPY
# The copy's design description names the copy's files, so the sign-off reads the patched sources.
$(ECO_DIR)/copy.key: FORCE
	$(call key,design.json $(shell find rtl tb -type f | sort) $(ECO_PATCHES),)

$(ECO_DESIGN): $(ECO_DIR)/copy.key
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	cp design.json $@
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/copy_design.py $@ $(ECO_DIR)

eco-copy: $(ECO_DESIGN)

# SYNTHESIS OF THE COPY
# The same script, constraints and settings as the release, on the patched sources.
$(ECO_SYNTH_DIR)/synth.key: $(ECO_DESIGN) $(VIEW_LIBS) FORCE
	$(call key,$(ECO_DIR)/copy.key $(SYNTH_SCRIPT) $(SDC_FILES) $(VIEW_LIBS) tools/tools.mk,FLOW_SDC)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.key
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) $(FLOW_SDC) $(VIEWS_DIR) $(SYNTH_THREADS) $(ECO_DESIGN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

include eco/checks.mk

# CHANGED CONES
# The registers, memory pins and outputs whose function differs between the release's netlist and the
# copy's, and the copy's cones behind them, as an edit list for the layout script.
ECO_LAYOUT_DIR ?= $(ECO_DIR)/pnr
ECO_EDITS := $(ECO_DIR)/edits.tcl
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(ECO_EDITS): $(NETLIST) $(ECO_NETLIST) eco/cones.py
	python3 eco/cones.py $(NETLIST) $(ECO_NETLIST) $@ --liberty $(ECO_LIBERTY) --prefix eco_$(ECO_NAME) \
		| tee $(ECO_DIR)/cones.log

# FUNCTIONAL CHANGE ON THE ROUTED DATABASE
# A copy of the release's final database takes the new cones, routed incrementally.
$(ECO_LAYOUT_DIR)/1_functional.key: $(FLOW_DIR)/final.odb $(ECO_EDITS) FORCE
	$(call key,$(FLOW_DIR)/final.odb $(ECO_EDITS) $(ECO_SOURCE)/eco.tcl $(FLOW_COMMON),$(FLOW_COMMON_VARS) SIGNAL_LAYERS ECO_ANTENNA_ROUNDS ANTENNA_MARGIN FILL_CELLS MAX_FANOUT)

$(ECO_LAYOUT_DIR)/1_functional.odb: $(ECO_LAYOUT_DIR)/1_functional.key
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	cp $(FLOW_DIR)/final.odb $(ECO_LAYOUT_DIR)/0_release.odb
	FLOW_DIR=$(ECO_LAYOUT_DIR) DB_IN=$(ECO_LAYOUT_DIR)/0_release.odb ECO_EDITS=$(ECO_EDITS) \
		ECO_OUT=$(ECO_LAYOUT_DIR)/1_functional $(PNR) -log $(ECO_LAYOUT_DIR)/logs/1_functional.log \
		$(ECO_SOURCE)/eco.tcl > /dev/null || { tail -20 $(ECO_LAYOUT_DIR)/logs/1_functional.log; exit 1; }

eco-functional: $(ECO_LAYOUT_DIR)/1_functional.odb

# TIMING REPAIR
# The release's margins, on the sign-off's way of timing: OpenROAD extracts the DEF, and each corner is
# timed and repaired in a session of its own. Every cell of the input keeps its master and place.
ECO_REPAIR_SCRIPTS := eco/repair.tcl eco/corner_timing.tcl eco/extract.tcl scripts/timer_gap.tcl flow/checks.tcl

$(ECO_LAYOUT_DIR)/2_repair.key: $(ECO_LAYOUT_DIR)/1_functional.odb FORCE
	$(call key,$(ECO_LAYOUT_DIR)/1_functional.odb $(ECO_REPAIR_SCRIPTS) $(SDC_FILES) $(VIEW_LIBS) $(VIEW_LEFS) tools/tools.mk,$(FLOW_COMMON_VARS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_OPTIONS ECO_ANTENNA_ROUNDS ANTENNA_MARGIN FILL_CELLS MAX_FANOUT EXTRACT_RULES_SLOW EXTRACT_RULES_FAST)

$(ECO_LAYOUT_DIR)/2_repair.odb: $(ECO_LAYOUT_DIR)/2_repair.key
	DB_IN=$(ECO_LAYOUT_DIR)/1_functional.odb DB_OUT=$(ECO_LAYOUT_DIR)/2_repair REPORT_DIR=$(ECO_LAYOUT_DIR)/reports/repair \
		PNR="$(PNR)" tclsh eco/repair.tcl > $(ECO_LAYOUT_DIR)/logs/2_repair.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/logs/2_repair.log; exit 1; }
	@grep -E "^repair:" $(ECO_LAYOUT_DIR)/logs/2_repair.log | tail -12

eco-repair: $(ECO_LAYOUT_DIR)/2_repair.odb

# FINAL DATABASE
# Sub-makes on the ECO folder take it as given (see eco/checks.mk).
ifneq ($(FLOW_DIR),$(ECO_LAYOUT_DIR))
$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def &: $(ECO_LAYOUT_DIR)/2_repair.odb
	cp $(ECO_LAYOUT_DIR)/2_repair.odb $(ECO_LAYOUT_DIR)/final.odb
	cp $(ECO_LAYOUT_DIR)/2_repair.def $(ECO_LAYOUT_DIR)/final.def
endif

eco-layout-build: $(ECO_LAYOUT_DIR)/final.odb

# TIMER AGAINST THE SIGN-OFF
# The repair's timer on one layout beside a sign-off report of that layout: each mode and corner in a
# session of its own, joined by plain tclsh. A gap over 5 ps or a missing figure fails.
GAP_LAYOUT ?= $(FLOW_DIR)/final
GAP_SIGNOFF ?= build/signoff_full/report.json
GAP_DIR ?= build/timer_gap
GAP_SPEF_DIR ?=

timer-gap: $(GAP_LAYOUT).odb $(GAP_LAYOUT).def $(VIEW_LIBS) $(VIEW_LEFS)
	@mkdir -p $(GAP_DIR)
	@rm -f $(GAP_DIR)/*.tsv $(GAP_DIR)/*_paths.txt $(GAP_DIR)/slow.spef $(GAP_DIR)/fast.spef
	@if [ -z "$(GAP_SPEF_DIR)" ]; then \
		LAYOUT_DEF=$(GAP_LAYOUT).def SPEF_DIR=$(GAP_DIR) openroad -no_init -no_splash -exit eco/extract.tcl \
			> $(GAP_DIR)/extract.log 2>&1 || { tail -5 $(GAP_DIR)/extract.log; exit 1; }; \
	fi
	@for mode in func shift; do \
		for corner in slow fast; do \
			TIMER_MODE=$$mode TIMER_CORNER=$$corner TIMER_DB=$(GAP_LAYOUT).odb TIMER_DIR=$(GAP_DIR) \
				TIMER_SPEF=$(or $(GAP_SPEF_DIR),$(GAP_DIR))/$$corner.spef \
				$(PNR) -log $(GAP_DIR)/$${mode}_$$corner.log scripts/timer_gap.tcl > /dev/null \
				|| { tail -5 $(GAP_DIR)/$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	@TIMER_DIR=$(GAP_DIR) SIGNOFF_REPORT=$(GAP_SIGNOFF) tclsh scripts/timer_gap.tcl

# PICTURE
# The release's picture of the ECO layout, with the cells that the ECO added marked.
ECO_PICTURE := $(ECO_LAYOUT_DIR)/$(DESIGN_NAME)_eco.png
ECO_CHANGES := $(ECO_LAYOUT_DIR)/reports/functional_changes.txt $(ECO_LAYOUT_DIR)/reports/repair/changes.txt

$(ECO_PICTURE): $(ECO_LAYOUT_DIR)/final.def eco/picture.py flow/picture.py
	klayout -zz -r eco/picture.py -rd lefs="$(GDS_LEFS)" -rd width=1400 -rd def_file=$< -rd png_file=$@ \
		-rd changes="$(ECO_CHANGES)" -rd legend="cells added in 1.1" > $(ECO_LAYOUT_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/logs/picture.log; exit 1; }

eco-picture: $(ECO_PICTURE)

# SIGNING OFF THE ECO
# The ECO has a sign-off configuration of its own, with the release's limits and a frozen table that
# starts at the release's final DEF. eco-bench is the part that CI runs.
ECO_CONFIG := signoff/bottrop_vre_eco1.toml

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_eco_bench

eco-signoff: eco-layout-build eco-final eco-picture eco-checks eco-handoff
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff_eco
	$(MAKE) --no-print-directory timer-gap GAP_LAYOUT=$(ECO_LAYOUT_DIR)/final GAP_SIGNOFF=build/signoff_eco/report.json \
		GAP_DIR=$(ECO_DIR)/timer_gap
