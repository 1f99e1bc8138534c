# ----------------------------------------------------------------------
# checks.mk   project checks of the routed and final views
# ----------------------------------------------------------------------
# Each check prints its figures and fails on a miss, and also on a
# missing file, section or line that it cannot read. Run the router's
# sessions with THREADS=2 beside other work.

include tools/reset.mk

CHECKS_BUILD  := build/checks
CHECK_DB      ?= $(ROUTED_DB)
FINAL_DEF     ?= $(FINAL_DIR)/irlc.def
FINAL_NETLIST ?= $(FINAL_DIR)/irlc.v

# The stage's own SPEF when there is one, else the clock report extracts
CHECK_SPEF    ?= $(wildcard $(basename $(CHECK_DB)).spef)

CHECK_STAGE   := $(basename $(notdir $(CHECK_DB)))
CLOCK_REPORT   = $(CHECKS_BUILD)/reports/$(CHECK_STAGE).clock_$(1).rpt
ALL_CELL_LEFS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(LEF_TAG_$(vt))_1x_220121a.lef)

.PHONY: checks check-clocks check-vt check-utilization check-reset

# Every check runs, and the target fails if any one failed
checks:
	@failed=""; \
	for check in check-clocks check-vt check-utilization check-reset; do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# ----------------------------------------------------------------------
# Clock trees of the routed database, one corner a session
# ----------------------------------------------------------------------

check-clocks:
	@test -f $(CHECK_DB) || { echo "check-clocks: no routed database $(CHECK_DB)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/logs
	@rm -f $(call CLOCK_REPORT,slow) $(call CLOCK_REPORT,fast)
	@for corner in slow fast; do \
	    log=$(CHECKS_BUILD)/logs/$(CHECK_STAGE).clock_$$corner.log; \
	    FLOW_BUILD=$(CHECKS_BUILD) CORNER=$$corner CLOCK_DB=$(CHECK_DB) CLOCK_SPEF=$(CHECK_SPEF) \
	        $(PNR_RUN) flow/clock_report.tcl > $$log 2>&1 \
	        || { tail -3 $$log; echo "check-clocks: the $$corner session failed, see $$log"; exit 1; }; \
	    grep -E "^clock report" $$log; \
	done
	python3 scripts/check_clock_report.py --slow $(call CLOCK_REPORT,slow) --fast $(call CLOCK_REPORT,fast) \
	    --netlist $(FINAL_NETLIST) --sdc $(FLOW_SDC) $(SHIFT_SDC) --limits signoff/irlc.limits.toml \
	    --pending signoff/pending

# ----------------------------------------------------------------------
# Final DEF
# ----------------------------------------------------------------------

check-vt:
	python3 scripts/check_vt_share.py --def $(FINAL_DEF) --lef $(ALL_CELL_LEFS) $(MACRO_LEFS)

check-utilization:
	python3 scripts/check_utilization.py --def $(FINAL_DEF) --settings flow/settings.tcl \
	    --lef $(TECH_LEF) $(ALL_CELL_LEFS) $(MACRO_LEFS)

# ----------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------

check-reset: reset-sim
