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

# The block from a clean checkout to GDS, with its views. The whole
# sign-off run writes its figures to runs/signoff.csv while the project's
# checks run beside it. Every step runs, and the target fails if any one
# failed.
SIGNOFF_CHECKS := checks views-check scan-shift-final random-start-final equiv-final check-route layout-picture

signoff: final views
	@mkdir -p build/signoff-logs
	@{ signoff run $(SIGNOFF_CONFIG) --record > build/signoff-logs/irlc.log 2>&1; \
	   echo $$? > build/signoff-logs/irlc.status; } & \
	status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory THREADS=2 $$check > build/signoff-logs/$$check.log 2>&1 \
	        || { echo "signoff: $$check failed, see build/signoff-logs/$$check.log"; status=1; }; \
	done; \
	wait; \
	tail -1 build/signoff-logs/irlc.log; \
	test "$$(cat build/signoff-logs/irlc.status)" = 0 || status=1; \
	exit $$status

# The release bars, which compare the figures with the committed record
# of runs/signoff.csv
release-check:
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff-release
