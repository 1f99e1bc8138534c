# ----------------------------------------------------------------------
# reset.mk   four-state reset simulation of the irlc RTL in poppy
# ----------------------------------------------------------------------
# RESET_SED names a sed script that is applied to copies of the RTL
# before the run, which is how the bad inputs of tests/checks are made.

RESET_BUILD  := build/checks/reset
RESET_SEEDS  ?= 1 2 3
RESET_SED    ?=
RESET_TOP    := irlc_reset_tb
RESET_MACROS := macros/fakeregfile_128x64.sv

# Kit models of the clock gates and muxes that the RTL instantiates
RESET_CELLS  := $(foreach group,INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SEQ_RVT_TT_220101,\
                  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

.PHONY: reset-sim reset-sim-assert-bad

reset-sim:
	@test -n "$(RTL_FILES)" || { echo "reset-sim: no RTL files (design.json)"; exit 1; }
	@rm -rf $(RESET_BUILD) && mkdir -p $(RESET_BUILD)/rtl
	@{ for file in $(RTL_FILES) $(RESET_MACROS); do \
	       if [ -n "$(RESET_SED)" ]; then \
	           sed -f $(RESET_SED) $$file > $(RESET_BUILD)/rtl/$${file##*/} || exit 1; \
	           echo $(RESET_BUILD)/rtl/$${file##*/}; \
	       else echo $$file; fi; \
	   done; \
	   echo tools/reset_sim.sv; \
	   for model in $(RESET_CELLS); do echo "-v $$model"; done; } > $(RESET_BUILD)/files.f
	@for seed in $(RESET_SEEDS); do \
	    log=$(RESET_BUILD)/seed_$$seed.log; \
	    $(SIM) sim -f $(RESET_BUILD)/files.f --top $(RESET_TOP) --seed $$seed > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^reset check" $$log | sed "s/^/seed $$seed: /"; \
	    if [ $$status -ne 0 ] || ! grep -q "^reset check: PASS" $$log; then \
	        grep -E "ERROR|error" $$log | head -5; \
	        echo "reset-sim: seed $$seed failed (exit $$status), see $$log"; exit 1; \
	    fi; \
	done

# Bad input: a marker on every idle lane must fire the transmit lane's
# assertion after rst_n rises. The target passes only when the run fails
# on that assertion, and on nothing before the release.
RESET_BAD_LOG := build/checks/reset_assert_bad.log

reset-sim-assert-bad:
	@mkdir -p build/checks
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-sim RESET_SEEDS=1 \
	    RESET_SED=tests/checks/reset_idle_marker.sed > $(RESET_BAD_LOG) 2>&1; \
	status=$$?; log=$(RESET_BUILD)/seed_1.log; \
	test $$status -ne 0 || { echo "reset-sim-assert-bad: the run passed a bad input"; exit 1; }; \
	test -f $$log || { echo "reset-sim-assert-bad: no log $$log"; exit 1; }; \
	first=$$(grep -n -m1 "ProcAssertFail" $$log | cut -d: -f1); \
	release=$$(grep -n -m1 "rst_n released" $$log | cut -d: -f1); \
	test -n "$$first" || { echo "reset-sim-assert-bad: failed without an assertion, see $$log"; exit 1; }; \
	test -n "$$release" && test $$first -gt $$release \
	    || { echo "reset-sim-assert-bad: an assertion fired before rst_n rose, see $$log"; exit 1; }; \
	grep -A1 -m1 "ProcAssertFail" $$log; \
	grep -q "Scope: .*u_tx_lane.idle_is_zero" $$log \
	    || { echo "reset-sim-assert-bad: the transmit lane's assertion did not fire, see $$log"; exit 1; }; \
	echo "reset-sim-assert-bad: $$(grep -c ProcAssertFail $$log) assertion failures after the release, as expected"
