# VERIFICATION
# Each sign-off step gets its own output folder, since a run empties the folder it writes.
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml

.PHONY: bench mutants coverage four-state ci signoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff_coverage

# No control output may be unknown after reset, with registers and memories starting unknown.
four-state:
	scripts/four_state.sh

ci:
	scripts/ci.sh

# WHOLE SIGN-OFF
# Rebuilds every stage to GDS, runs the project's own checks and then the whole sign-off. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
# The release's sign-off comes first, then its timer gap, then the ECO's layout, checks and sign-off,
# then the 100 MHz grade's, release 2.1's, the metal-only change on the grade, release 2.2's, release
# 3.3's, and last release 1.2's.
signoff: final picture check-floorplan check-clocks gray-skew equivalence scan-shift four-state capture-hold handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff_full
	$(MAKE) --no-print-directory timer-gap GAP_LAYOUT=$(FLOW_DIR)/final GAP_SIGNOFF=build/signoff_full/report.json \
		GAP_DIR=build/timer_gap
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory sw-signoff
	$(MAKE) --no-print-directory lp-signoff
	$(MAKE) --no-print-directory wm-signoff
	$(MAKE) --no-print-directory al-signoff

# ROUTED TIMING REPORTS
# Each corner, and for the closure table each mode as well, is timed in a session of its own, as the
# sign-off does. Plain tclsh then joins the sessions into one table. The parasitics are the flow's
# extraction unless TIMING_SPEF_SLOW and TIMING_SPEF_FAST name others.
TIMING_SPEF_SLOW ?= $(FLOW_DIR)/final_slow.spef
TIMING_SPEF_FAST ?= $(FLOW_DIR)/final_fast.spef
TIMING_ENV = ROUTED_DEF=$(FLOW_DIR)/final.def SPEF_SLOW=$(TIMING_SPEF_SLOW) SPEF_FAST=$(TIMING_SPEF_FAST)
CAPTURE_DIR := build/capture_hold
CLOSURE_DIR := build/closure

.PHONY: capture-hold closure

# Hold in a capture cycle across the crossings, with their hold exceptions lifted.
capture-hold: $(FLOW_DIR)/final.def $(TIMING_SPEF_SLOW) $(TIMING_SPEF_FAST)
	@mkdir -p $(CAPTURE_DIR)
	@rm -f $(CAPTURE_DIR)/*.tsv
	@for corner in slow fast; do \
		$(TIMING_ENV) ROUTED_CORNER=$$corner CAPTURE_DIR=$(CAPTURE_DIR) \
			$(PNR) -log $(CAPTURE_DIR)/$$corner.log scripts/capture_hold.tcl > /dev/null \
			|| { tail -5 $(CAPTURE_DIR)/$$corner.log; exit 1; }; \
	done
	@$(TIMING_ENV) CAPTURE_DIR=$(CAPTURE_DIR) tclsh scripts/capture_hold.tcl

# Worst setup and hold slack of each path class in both modes at both corners, for the run records.
closure: $(FLOW_DIR)/final.def $(TIMING_SPEF_SLOW) $(TIMING_SPEF_FAST)
	@mkdir -p $(CLOSURE_DIR)
	@rm -f $(CLOSURE_DIR)/*.tsv
	@for mode in func shift; do \
		for corner in slow fast; do \
			$(TIMING_ENV) CLOSURE_MODE=$$mode ROUTED_CORNER=$$corner CLOSURE_DIR=$(CLOSURE_DIR) \
				$(PNR) -log $(CLOSURE_DIR)/$${mode}_$$corner.log scripts/closure_table.tcl > /dev/null \
				|| { tail -5 $(CLOSURE_DIR)/$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	@$(TIMING_ENV) CLOSURE_DIR=$(CLOSURE_DIR) tclsh scripts/closure_table.tcl

# BENCH AT ANOTHER CORE PERIOD
# The sign-off's design and bench checks on a copy of a design description whose core_clk has another
# period, so the bench gets that period. PERIOD_NS and BENCH_SOURCES (1.1 for the patched copy, 1.0
# for the release's sources) may be lists. The runs go side by side, each into its own folder.
PERIOD_NS ?= 10.0
BENCH_SOURCES ?= 1.1
PERIOD_SOURCE_1.0 := design.json
PERIOD_SOURCE_1.1 := $(ECO_DESIGN)

.PHONY: bench-period

bench-period: $(foreach sources,$(BENCH_SOURCES),$(PERIOD_SOURCE_$(sources)))
	@jobs=""; \
	for sources in $(BENCH_SOURCES); do \
		case $$sources in 1.0) design=$(PERIOD_SOURCE_1.0);; 1.1) design=$(PERIOD_SOURCE_1.1);; \
			*) echo "bench-period: no sources named $$sources"; exit 1;; esac; \
		for period in $(PERIOD_NS); do \
			dir=build/bench_period/$${sources}_$$period; \
			rm -rf $$dir; mkdir -p $$dir; \
			python3 scripts/period_design.py $$design $$period $$dir/design.json $$dir/config.toml \
				$(SIGNOFF_CONFIG) $(DESIGN_NAME)-$$(echo $${sources}_$$period | tr . _) || exit 1; \
			signoff run $$dir/config.toml --only design,bench --out $$dir/signoff > $$dir/signoff.log 2>&1 & \
			jobs="$$jobs $$!:$$dir"; \
		done; \
	done; \
	failed=0; \
	for job in $$jobs; do \
		wait $${job%%:*} || failed=1; \
		echo "== $${job#*:}"; grep -E "^(PASS|FAIL|ERROR) +(design|bench)|^ +fail |^SIGNOFF" $${job#*:}/signoff.log | cut -c1-240; \
	done; \
	exit $$failed
