# ----------------------------------------------------------------------
# tests.mk   testbench, protocol models and sign-off runs
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/irlc.toml
TEST_GROUPS    ?= lock,design,bench,coverage,mutants

.PHONY: test model signoff-function signoff

# Testbench as sign-off runs it
test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_GROUPS) --out build/signoff-test

# Protocol models, outside CI
model:
	$(MAKE) -C model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# The level from a clean checkout to GDS, the whole sign-off run and the
# project's own checks. Both run, and the target fails if either failed.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory scan-shift-final || status=1; \
	exit $$status
