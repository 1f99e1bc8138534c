# ----------------------------------------------------------------------
# random_start.mk   reset runs of the bench from a random start state
# ----------------------------------------------------------------------
# The bench's reset runs and its bus power-up runs, with their checks
# unchanged, while every register, latch and SRAM word of the block
# starts from random two-state values. poppy's --two-state=random:SEED
# with --two-state-module irlc draws them for the block alone; the
# bench's mirror and fabric start as in every other run. SEED also sets
# the phase of apb_clk (+apb_phase_seed), and each log names it. A second
# top prints part of the block's start state before the first edge, and
# each run must show it free of X, and the seeds not all alike.
#
#   make random-start                   RTL, every run and seed below
#   make random-start-run TEST=T SEED=S one run of the RTL, to reproduce a seed
#   make random-start-bad               bad inputs, which must fail
#   make random-start-final             the reset runs on the ECO stage's
#                                       netlist, seeds RANDOM_FINAL_SEEDS

RANDOM_BUILD       := build/checks/random_start
RANDOM_TESTS       ?= resets stale_train restart_odd restart_wait bus_late_clock bus_late_reset bus_stopped
RANDOM_SEEDS       ?= 1 2 3 4 5 6 7 8
RANDOM_FINAL_TESTS ?= resets stale_train restart_odd restart_wait
RANDOM_FINAL_SEEDS ?= 1 2
RANDOM_FINAL_THREADS ?= 2
RANDOM_SED         ?=
RANDOM_OPTS         = --two-state=random:$$seed --two-state-module irlc
RANDOM_TIMEOUT     ?= 1200

BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

# Kit models of the clock gates and muxes that the RTL instantiates
RANDOM_CELLS := $(foreach group,INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SEQ_RVT_TT_220101,\
                  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

.PHONY: random-start random-start-run random-start-bad random-start-final

# $(call random-runs,DIR,FILES,TESTS,SEEDS,RUNS,THREADS): every test and seed,
# RUNS at a time with THREADS each, then the verdict of each log: exit 0, no ERROR line, BENCH PASS
# last, a start state without X; and the start states not all alike
define random-runs
	@for test in $(3); do for seed in $(4); do echo "$$test $$seed"; done; done \
	| xargs -P $(5) -n 2 sh -c 'test=$$0; seed=$$1; log=$(1)/$${test}_$${seed}.log; \
	    echo "run $$test seed $$seed: $(SIM) sim -f $(2) --top irlc_tb --top irlc_start_probe --seed $$seed +test=$$test +apb_phase_seed=$$seed $(RANDOM_OPTS)" > $$log; \
	    timeout $(RANDOM_TIMEOUT) $(SIM) sim -f $(2) --top irlc_tb --top irlc_start_probe --seed $$seed +test=$$test \
	        +apb_phase_seed=$$seed $(RANDOM_OPTS) --threads $(6) >> $$log 2>&1; echo "exit $$?" >> $$log'
	@failed=0; states=""; \
	for test in $(3); do for seed in $(4); do \
	    log=$(1)/$${test}_$${seed}.log; \
	    status=$$(tail -1 $$log | sed -n 's/^exit //p'); \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    state=$$(grep -m1 "^start state: " $$log | sed 's/^start state: //'); \
	    errors=$$(grep -c "ERROR" $$log); \
	    if [ "$$status" = 0 ] && [ "$$errors" = 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ -n "$$state" ] \
	        && ! echo "$$state" | grep -qi "[xz]"; then \
	        echo "random start: $$test seed $$seed PASS"; \
	    else \
	        echo "random start: $$test seed $$seed FAIL (exit $${status:-none}, $$errors errors, $${verdict:-no verdict}, start state $${state:-missing}), see $$log"; \
	        grep -m3 "ERROR" $$log | sed 's/^/    /'; failed=$$((failed + 1)); \
	    fi; \
	    states="$$states$$state\n"; \
	done; done; \
	distinct=$$(printf "$$states" | sort -u | grep -c .); \
	runs=$$(printf "$$states" | grep -c .); \
	alike=0; \
	if [ $$runs -gt 1 ] && [ $$distinct -lt 2 ]; then \
	    echo "random start: FAIL the start state is alike in all $$runs runs"; alike=1; fi; \
	echo "random start: $$failed of $$runs runs failed ($$(echo $(3) | wc -w) runs of the bench, $$(echo $(4) | wc -w) seeds), $$distinct distinct start states"; \
	test $$failed = 0 -a $$alike = 0
endef

# File list of the RTL, with RANDOM_SED applied to copies when given
$(RANDOM_BUILD)/rtl/files.f: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/src
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" || { echo "random-start: no RTL or bench files (design.json)"; exit 1; }
	@{ for file in $(RTL_FILES); do \
	       if [ -n "$(RANDOM_SED)" ]; then \
	           sed -f $(RANDOM_SED) $$file > $(@D)/src/$${file##*/} || exit 1; echo $(@D)/src/$${file##*/}; \
	       else echo $$file; fi; \
	   done; \
	   for file in $(BENCH_FILES) tb/irlc_start_probe.sv; do echo $$file; done; \
	   for model in $(RANDOM_CELLS); do echo "-v $$model"; done; } > $@

random-start: $(RANDOM_BUILD)/rtl/files.f
	$(call random-runs,$(RANDOM_BUILD)/rtl,$<,$(RANDOM_TESTS),$(RANDOM_SEEDS),$(THREADS),1)

random-start-run: $(RANDOM_BUILD)/rtl/files.f
	@test -n "$(TEST)" -a -n "$(SEED)" || { echo "random-start-run: give TEST=name SEED=n"; exit 1; }
	$(call random-runs,$(RANDOM_BUILD)/rtl,$<,$(TEST),$(SEED),1,1)

# Bad inputs: fab_in_open without its reset value must fail the resets
# run, and a run without the random start must fail on its start state
RANDOM_BAD := build/checks/random_start_bad

random-start-bad:
	@mkdir -p $(RANDOM_BAD)
	@$(MAKE) --no-print-directory random-start RANDOM_TESTS=resets RANDOM_SEEDS=1 \
	    RANDOM_SED=tests/checks/reset_open_unreset.sed > $(RANDOM_BAD)/unreset.log 2>&1; status=$$?; \
	cat $(RANDOM_BAD)/unreset.log; \
	test $$status -ne 0 || { echo "random-start-bad: the runs passed fab_in_open without a reset"; exit 1; }; \
	grep -q "random start: resets seed 1 FAIL .*BENCH FAIL" $(RANDOM_BAD)/unreset.log \
	    && grep -q "outputs in cycle 3 of rst_n: open 1" $(RANDOM_BAD)/unreset.log \
	    || { echo "random-start-bad: the open outputs in reset were not named"; exit 1; }
	@$(MAKE) --no-print-directory random-start RANDOM_TESTS=resets RANDOM_SEEDS="1 2" RANDOM_OPTS= \
	    > $(RANDOM_BAD)/four_state.log 2>&1; status=$$?; \
	cat $(RANDOM_BAD)/four_state.log; \
	test $$status -ne 0 || { echo "random-start-bad: runs without the random start passed"; exit 1; }; \
	grep -q "random start: resets seed 1 FAIL .*start state [01]*x" $(RANDOM_BAD)/four_state.log \
	    || { echo "random-start-bad: the start state in X was not named"; exit 1; }
	@echo "random-start-bad: each bad input failed as it should"

# The ECO stage's netlist, with cell models from the kit's slow Liberty
$(RANDOM_BUILD)/final/files.f: $(SCAN_SHIFT_DIR)/routed.v scripts/netlist_models.py scripts/scan_shift.py
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/netlist_models.py --netlist $< --work $(@D) \
	    --liberty "$(strip $(SCAN_SHIFT_LIBS))" --macro macros/fakeregfile_128x64.sv
	@{ echo rtl/irlc_pkg.sv; for file in $(BENCH_FILES); do echo $$file; done; } \
	    | grep -v "macros/fakeregfile_128x64.sv" >> $@

random-start-final: $(RANDOM_BUILD)/final/files.f
	$(call random-runs,$(RANDOM_BUILD)/final,$<,$(RANDOM_FINAL_TESTS),$(RANDOM_FINAL_SEEDS),2,$(RANDOM_FINAL_THREADS))

FORCE:
