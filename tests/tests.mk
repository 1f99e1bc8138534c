# ----------------------------------------------------------------------
# tests.mk   testbench, protocol models and sign-off runs
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/irlc.toml
TEST_GROUPS    ?= lock,design,bench,coverage,mutants

.PHONY: test model signoff-function

# Testbench as sign-off runs it
test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_GROUPS) --out build/signoff-test

# Protocol models, outside CI
model:
	$(MAKE) -C model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function
