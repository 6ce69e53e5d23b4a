# RELEASE 2.1, THE STATUS WORD CHANGE
# A metal-only change on release 2.0's routed database. Its sources are release 2.0's copy with the
# patches of eco/status_word/ on top, and its layout is a script on the grade's final DEF.
SW_DIR ?= build/eco/status_word
SW_SOURCE := eco/status_word
SW_PATCHES := $(GRADE_PATCHES) $(wildcard $(SW_SOURCE)/*.patch)
SW_DESIGN := $(SW_DIR)/design.json
SW_SYNTH_DIR := $(SW_DIR)/synth
SW_NETLIST := $(SW_SYNTH_DIR)/$(DESIGN_NAME).synth.v
SW_LAYOUT_DIR ?= $(SW_DIR)/pnr
SW_CONFIG := signoff/bottrop_vre_100_eco1.toml
SW_SIGNOFF = signoff run $(SW_CONFIG) -D release21=$(SW_DIR) -D grade=$(GRADE_DIR)
SW_SIGNOFF_DIR ?= build

.PHONY: sw-copy sw-synth sw-bench sw-coverage sw-mutants

# PATCHED COPY
$(SW_DIR)/copy.key: FORCE
	$(call key,design.json $(shell find rtl tb -type f | sort) $(SW_PATCHES) $(GRADE_SDC_DIR)/func.sdc eco/copy_design.py,GRADE_PERIOD_NS)

$(SW_DESIGN): $(SW_DIR)/copy.key
	rm -rf $(SW_DIR)/rtl $(SW_DIR)/tb
	cp -r rtl tb $(SW_DIR)/
	cp design.json $@
	for patch in $(SW_PATCHES); do patch -d $(SW_DIR) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 eco/copy_design.py $@ $(SW_DIR) $(GRADE_PERIOD_NS) $(GRADE_SDC_DIR)/func.sdc

sw-copy: $(SW_DESIGN)

# SYNTHESIS OF THE COPY
# The grade's script, constraints and settings on the patched sources. Its netlist gives the change
# list and is the reference of the equivalence check.
SW_MAKE = $(GRADE_MAKE) DESIGN_JSON=$(SW_DESIGN) SYNTH_DIR=$(SW_SYNTH_DIR) FLOW_DIR=$(SW_LAYOUT_DIR)

sw-synth: $(SW_DESIGN)
	+$(SW_MAKE) synth

# BENCH, COVERAGE AND MUTANTS
sw-bench: $(SW_DESIGN)
	$(SW_SIGNOFF) --only lock,design,bench --out $(SW_SIGNOFF_DIR)/signoff_sw_bench

sw-coverage: $(SW_DESIGN)
	$(SW_SIGNOFF) --only coverage --out $(SW_SIGNOFF_DIR)/signoff_sw_coverage

sw-mutants: $(SW_DESIGN)
	$(SW_SIGNOFF) --only mutants --out $(SW_SIGNOFF_DIR)/signoff_sw_mutants

include $(SW_SOURCE)/layout.mk
include $(SW_SOURCE)/checks.mk
