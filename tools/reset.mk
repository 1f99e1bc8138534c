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

.PHONY: reset-sim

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
