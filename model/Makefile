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
# Configurations that must pass, with every proposed fix
# ----------------------------------------------------------------------

FIXES := INBOUND_AT_ACTIVE=true QUIET_AFTER_RESET=true QUIET_AFTER_RESTART=true CLAMP_SENT=true RESET_ALL_ONES=true EDGE_AHEAD=true

# changes of side 0 with data
messages_changes  := irlc_messages.m $(FIXES) CHANGES_0=2 CHANGES_1=0 DATA_0=true DATA_1=false DEPTH=2 DROPS=0 ERRORS=0 RESETS=0

# changes of both sides that meet, with a lost symbol
messages_collide  := irlc_messages.m $(FIXES) CHANGES_0=1 CHANGES_1=1 DATA_0=false DATA_1=false DEPTH=2 DROPS=1 ERRORS=0 RESETS=0

# reset of side 0 with data toward it and a lost symbol
messages_reset    := irlc_messages.m $(FIXES) CHANGES_0=0 CHANGES_1=0 DATA_0=false DATA_1=true DEPTH=3 DROPS=1 ERRORS=0 RESETS=1

# an uncorrectable lane word, NAK, marker and replay
messages_errors   := irlc_messages.m $(FIXES) CHANGES_0=0 CHANGES_1=0 DATA_0=true DATA_1=false DEPTH=3 DROPS=0 ERRORS=1 RESETS=0

# restart of either side on four dropped symbols, with data and a lost symbol
messages_restart  := irlc_messages.m $(FIXES) CHANGES_0=0 CHANGES_1=0 DATA_0=false DATA_1=true DEPTH=3 DROPS=1 ERRORS=0 RESETS=0 NOISE_RESTARTS=1

PIPE := CLAMP_SENT=true EDGE_AHEAD=true BUFFERS=1 ANSWER_PIPE=1

# stalls, bypass and replay after an uncorrectable word
pipeline_errors   := irlc_slice_pipeline.m $(PIPE) CLOSES=0 MOVES=0 ERRORS=1

# close, window, parking and reopen
pipeline_close    := irlc_slice_pipeline.m $(PIPE) CLOSES=1 MOVES=0 ERRORS=0

# move between two flits
pipeline_move     := irlc_slice_pipeline.m $(PIPE) CLOSES=0 MOVES=1 ERRORS=0

# close with an uncorrectable word, at two entries and modulus 4
pipeline_close_errors := irlc_slice_pipeline.m $(PIPE) CLOSES=1 MOVES=0 ERRORS=1 ENTRIES=2 MODULUS=4 HALF=2

PASS := messages_changes messages_collide messages_reset messages_errors \
        messages_restart pipeline_errors pipeline_close pipeline_move pipeline_close_errors

# ----------------------------------------------------------------------
# Counterexamples, each with one rule as the specification states it
# ----------------------------------------------------------------------

# inbound channels open two frames after ACTIVE
open_race          := irlc_messages.m $(FIXES) INBOUND_AT_ACTIVE=false CHANGES_0=0 CHANGES_1=0 DATA_0=true DATA_1=false DEPTH=3 DROPS=0 ERRORS=0 RESETS=0
open_race_expect   := word of the current session on a lane that no channel takes

# sideband held at zero in reset, as first written
zero_reset         := irlc_messages.m $(FIXES) RESET_ALL_ONES=false CHANGES_0=0 CHANGES_1=0 DATA_0=false DATA_1=true DEPTH=3 DROPS=0 ERRORS=0 RESETS=1
zero_reset_expect  := word of the current session on a lane that no channel takes

# training completed on symbols sent before the mirror saw the reset
stale_train        := irlc_messages.m $(FIXES) QUIET_AFTER_RESET=false CHANGES_0=0 CHANGES_1=0 DATA_0=false DATA_1=true DEPTH=3 DROPS=1 ERRORS=0 RESETS=1
stale_train_expect := flit taken under the wrong number

# quiet time that ends before the mirror's earlier symbols arrive
short_quiet        := irlc_messages.m $(FIXES) QUIET_COVERS=false CHANGES_0=0 CHANGES_1=0 DATA_0=false DATA_1=true DEPTH=3 DROPS=1 ERRORS=0 RESETS=1
short_quiet_expect := flit taken under the wrong number

# training completed on symbols sent before the mirror saw a restart
stale_restart        := irlc_messages.m $(FIXES) QUIET_AFTER_RESTART=false CHANGES_0=0 CHANGES_1=0 DATA_0=false DATA_1=true DEPTH=3 DROPS=1 ERRORS=0 RESETS=0 NOISE_RESTARTS=1
stale_restart_expect := flit taken under the wrong number

# quiet time of a restart that starts one symbol late
restart_leak        := irlc_messages.m $(FIXES) RESTART_LEAK=true CHANGES_0=0 CHANGES_1=0 DATA_0=false DATA_1=true DEPTH=3 DROPS=1 ERRORS=0 RESETS=0 NOISE_RESTARTS=1
restart_leak_expect := word of the current session on a lane that no channel takes

# sent count left behind an ACK after a repeated NAK
stale_nak          := irlc_slice_pipeline.m $(PIPE) CLAMP_SENT=false CLOSES=1 MOVES=0 ERRORS=1
stale_nak_expect   := sent lies between acknowledged and written

# same, in the message model
stale_nak_messages := irlc_messages.m $(FIXES) CLAMP_SENT=false CHANGES_0=1 CHANGES_1=0 DATA_0=true DATA_1=false DEPTH=2 DROPS=0 ERRORS=1 RESETS=0
stale_nak_messages_expect := no more than ENTRIES flits outstanding

# a marker exactly half the count range ahead taken as behind
window_edge        := irlc_slice_pipeline.m $(PIPE) EDGE_AHEAD=false CLOSES=1 MOVES=0 ERRORS=1 ENTRIES=2 MODULUS=4 HALF=2
window_edge_expect := every flit is delivered and acknowledged

# DONE acting at I4 before the last word on the old lane
early_done         := irlc_slice_pipeline.m $(PIPE) CLOSES=0 MOVES=1 ERRORS=0 DONE_DELAY=3
early_done_expect  := word on a lane the channel is not taken from

FAIL := open_race zero_reset stale_train short_quiet stale_restart restart_leak \
        stale_nak \
        stale_nak_messages window_edge early_done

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
	if [ "$$status" = 1 ] && grep -v "further liveness" $(BUILD)/$@.log | grep -q "$($@_expect)"; then \
	  echo "$@: counterexample reproduced ($($@_expect))"; \
	else \
	  echo "$@: counterexample NOT reproduced (exit $$status), see $(BUILD)/$@.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
