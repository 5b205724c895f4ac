# -----------------------------------------------------------------------------
# verify.mk: bench, own simulations, models and sign-off runs
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := build/signoff

.PHONY: bench phase-sim reset-xcheck model early ci

# Bench, coverage and mutants through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Divider phase simulation, then its bad case, which must fail
phase-sim:
	bash scripts/phase_sim.sh
	if bash scripts/phase_sim.sh tests/cases/phase_wrong_expectation.args; then \
	  echo "phase-sim: the bad case passed"; exit 1; fi

# Four-state reset simulation, then its bad case, which must fail
reset-xcheck:
	bash scripts/reset_xcheck.sh
	if bash scripts/reset_xcheck.sh tests/cases/reset_xcheck_unreset_valid.v; then \
	  echo "reset-xcheck: the bad case passed"; exit 1; fi

# Murphi models, outside CI because they need apt's rumur
model:
	bash scripts/run_models.sh

# Constraints and taps on the placed database
early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb

# The test command of the README
ci: bench phase-sim reset-xcheck ci-flow early
