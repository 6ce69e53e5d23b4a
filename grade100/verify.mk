# VERIFICATION OF THE GRADE
# The grade's own sign-off configuration, pointed at GRADE_DIR, so that a build of the grade in another
# folder is judged where it stands. Each run writes a folder of its own under GRADE_SIGNOFF_DIR.
GRADE_CONFIG ?= signoff/bottrop_vre_100.toml
GRADE_SIGNOFF = signoff run $(GRADE_CONFIG) -D grade=$(GRADE_DIR)
GRADE_SIGNOFF_DIR ?= build
GRADE_SIGNOFF_NAME ?= grade

.PHONY: grade-bench grade-mutants grade-coverage grade-equivalence grade-early grade-signoff

grade-bench: $(GRADE_DESIGN)
	$(GRADE_SIGNOFF) --only lock,design,bench --out $(GRADE_SIGNOFF_DIR)/signoff_$(GRADE_SIGNOFF_NAME)_bench

grade-mutants: $(GRADE_DESIGN)
	$(GRADE_SIGNOFF) --only mutants --out $(GRADE_SIGNOFF_DIR)/signoff_$(GRADE_SIGNOFF_NAME)_mutants

grade-coverage: $(GRADE_DESIGN)
	$(GRADE_SIGNOFF) --only coverage --out $(GRADE_SIGNOFF_DIR)/signoff_$(GRADE_SIGNOFF_NAME)_coverage

# The grade's placed netlist against the grade's RTL.
grade-equivalence: $(GRADE_DESIGN)
	+$(GRADE_MAKE) equivalence

grade-early: grade-place
	$(GRADE_SIGNOFF) --early $(GRADE_FLOW_DIR)/8_detail_place.def --out $(GRADE_SIGNOFF_DIR)/$(GRADE_SIGNOFF_NAME)_flow_early

# WHOLE SIGN-OFF
# The grade's layout, pictures, project checks and hand-off, then the sign-off and the repair timer
# against it. The timer runs in a sub-make of the grade, so that it reads the grade's constraints
# and macro views.
# The sign-off's faults check runs make in a copy of the project, so the make variables of this call
# are kept from it: release 2.2 reaches this rule through a sub-make with overrides of its own.
grade-signoff: grade-final grade-picture grade-picture-spares grade-checks grade-handoff
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(GRADE_SIGNOFF) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_DIR)/signoff_$(GRADE_SIGNOFF_NAME)
	+$(GRADE_MAKE) timer-gap GAP_LAYOUT=$(GRADE_FLOW_DIR)/final GAP_SIGNOFF=$(GRADE_SIGNOFF_DIR)/signoff_$(GRADE_SIGNOFF_NAME)/report.json \
		GAP_DIR=$(GRADE_DIR)/timer_gap
