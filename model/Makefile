# ======================================================================
# Makefile   Build and run the link protocol models
# ======================================================================

# Runs outside CI. Each configuration is a copy of a model with some
# constants changed, checked by its own verifier under build/model.

BUILD    := $(abspath $(CURDIR)/../build/model)
RUMUR    := rumur
CC       := cc
CFLAGS   := -O2 -mcx16
THREADS  := 2
TIME_OUT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off

# ----------------------------------------------------------------------
# Configurations that must pass
# ----------------------------------------------------------------------

# messages: changes of one side with data, no drop
messages_changes  := irlc_messages.m INBOUND_AT_ACTIVE=true CHANGES_0=2 CHANGES_1=0 DATA_SIDES=1 DEPTH=3 DROPS=0 RESETS=0

# messages: changes of both sides that meet, with a drop
messages_collide  := irlc_messages.m INBOUND_AT_ACTIVE=true CHANGES_0=1 CHANGES_1=1 DATA_SIDES=1 DEPTH=2 DROPS=1 RESETS=0

# messages: reset of one side with data both ways and a drop
messages_reset    := irlc_messages.m INBOUND_AT_ACTIVE=true CHANGES_0=0 CHANGES_1=0 DATA_SIDES=2 DEPTH=3 DROPS=1 RESETS=1

# pipeline: closes, reopens, moves, errors and stalls
pipeline          := irlc_slice_pipeline.m CLAMP_SENT=true

PASS := messages_changes messages_collide messages_reset pipeline

# ----------------------------------------------------------------------
# Counterexamples against the specification as written
# ----------------------------------------------------------------------

# inbound channels open two frames after ACTIVE
open_race         := irlc_messages.m INBOUND_AT_ACTIVE=false CHANGES_0=0 CHANGES_1=0 DATA_SIDES=1 DEPTH=3 DROPS=0 RESETS=0
open_race_expect  := word of the current session on a lane that no channel takes

# sideband held at zero in reset
zero_reset        := irlc_messages.m INBOUND_AT_ACTIVE=true RESET_ALL_ONES=false CHANGES_0=0 CHANGES_1=0 DATA_SIDES=2 DEPTH=3 DROPS=0 RESETS=1
zero_reset_expect := word of the current session on a lane that no channel takes

# sent count left behind an ACK after a repeated NAK
stale_nak         := irlc_slice_pipeline.m CLAMP_SENT=false
stale_nak_expect  := sent lies between acknowledged and written

# DONE acting before the last word on the old lane
early_done        := irlc_slice_pipeline.m CLAMP_SENT=true DONE_DELAY=3
early_done_expect := word on a lane the channel is not taken from

FAIL := open_race zero_reset stale_nak early_done

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

.PHONY: all pass counterexamples clean $(PASS) $(FAIL)

all: pass counterexamples

pass: $(PASS)

counterexamples: $(FAIL)

# model source and switches of a configuration
source   = $(word 1,$($(1)))
switches = $(wordlist 2,99,$($(1)))

define variant
	@mkdir -p $(BUILD)
	@cp $(CURDIR)/$(call source,$(1)) $(BUILD)/$(1).m
	@for setting in $(call switches,$(1)); do \
	  key=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$key *: *\)[^;]*;/\1$$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$key *: *$$value;" $(BUILD)/$(1).m \
	    || { echo "$(1): no constant $$key"; exit 1; }; \
	done
	@$(RUMUR) $(RUMUR_FLAGS) $(BUILD)/$(1).m --output $(BUILD)/$(1).c
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "$(1): running"
	@cd $(BUILD) && /usr/bin/time -f "$(1): %e s, %M KB" \
	  timeout $(TIME_OUT) ./$(1) > $(1).log 2>&1; \
	  echo $$? > $(1).status
endef

$(PASS):
	$(call variant,$@)
	@status=$$(cat $(BUILD)/$@.status); \
	if [ "$$status" = 0 ] && grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "$@: passed, $$(grep -A2 'State Space Explored' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "$@: FAILED (exit $$status), see $(BUILD)/$@.log"; exit 1; \
	fi

# a reproduction passes only when the verifier stops on the named error
$(FAIL):
	$(call variant,$@)
	@status=$$(cat $(BUILD)/$@.status); \
	if [ "$$status" = 1 ] && grep -A2 "error trace for" $(BUILD)/$@.log | grep -q "$($@_expect)"; then \
	  echo "$@: counterexample reproduced ($($@_expect))"; \
	else \
	  echo "$@: counterexample NOT reproduced (exit $$status), see $(BUILD)/$@.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
