# -----------------------------------------------------------------------------
# verify.mk: bench, own simulations, models and sign-off runs
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := build/signoff

.PHONY: bench phase-sim reset-xcheck model early ci ci-checks

# Bench, coverage and mutants through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/function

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
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb -j $(THREADS)

# =============================================================================
# Test command
# =============================================================================

# The checks run side by side, each writing to a folder of its own. Every
# check runs to its end even when another fails, and any failure fails the
# command; each check's output is printed in one piece when it ends.
CI_JOBS ?= 6

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going --output-sync=target ci-checks

ci-checks: bench phase-sim reset-xcheck ci-flow early
