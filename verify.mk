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
signoff: final picture check-floorplan check-clocks gray-skew equivalence scan-shift four-state
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff_full
