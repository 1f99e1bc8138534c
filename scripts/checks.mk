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

.PHONY: checks check-clocks check-clocks-bad clock-handoff check-vt check-utilization check-reset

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

define clock-sessions
	@test -f $(CHECK_DB) || { echo "$@: no routed database $(CHECK_DB)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/logs
	@rm -f $(call CLOCK_REPORT,slow) $(call CLOCK_REPORT,fast)
	@for corner in slow fast; do \
	    log=$(CHECKS_BUILD)/logs/$(CHECK_STAGE).clock_$$corner.log; \
	    FLOW_BUILD=$(CHECKS_BUILD) CORNER=$$corner CLOCK_DB=$(CHECK_DB) CLOCK_SPEF=$(CHECK_SPEF) \
	        $(PNR_RUN) flow/clock_report.tcl > $$log 2>&1 \
	        || { tail -3 $$log; echo "$@: the $$corner session failed, see $$log"; exit 1; }; \
	    grep -E "^clock report" $$log; \
	done
endef

CLOCK_JUDGE = python3 scripts/check_clock_report.py --netlist $(FINAL_NETLIST) --sdc $(FLOW_SDC) $(SHIFT_SDC) \
              --limits signoff/irlc.limits.toml

check-clocks:
	$(clock-sessions)
	$(CLOCK_JUDGE) --slow $(call CLOCK_REPORT,slow) --fast $(call CLOCK_REPORT,fast) --pending signoff/pending

# Hand-off report of the final layout, committed beside its generator.
# RUN names the run of the runs table that made the database.
CLOCK_HANDOFF := scripts/clock_handoff.rst

clock-handoff:
	@test -n "$(RUN)" || { echo "clock-handoff: name the run that made $(CHECK_DB), as RUN=name"; exit 1; }
	$(clock-sessions)
	$(CLOCK_JUDGE) --slow $(call CLOCK_REPORT,slow) --fast $(call CLOCK_REPORT,fast) --pending signoff/pending \
	    --handoff $(CLOCK_HANDOFF) --run "$(RUN)" \
	    --command "$(strip make clock-handoff RUN=$(RUN) $(foreach name,CHECK_DB FINAL_NETLIST,\
	        $(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))"

# The judge must fail on a region over its target, a negative enable
# slack, a missing region, falling-edge pins that take skew over its
# target and an SRAM row short of the netlist's pins, made from the last
# SS report, on a report without its falling-edge row or edge column or
# with an all-pins row at the rising edge alone, on a gate enable driven
# from a port, made from the final netlist, and on a report cut short.
# It must also fail on a port gate filed as a regional gate, in the SS
# report and in the final netlist, and on a port gate's negative enable
# slack. A layout without port gates cannot give those faults, so the
# target fails on it.
CLOCK_BAD := $(CHECKS_BUILD)/bad
PORT_GATE_ROW := ^g_ch\[[0-9]+\]\.u_(ob|ib)_slice\.u_hold\.u_port_(read|write)\.u_icg

check-clocks-bad:
	@test -f $(call CLOCK_REPORT,slow) -a -f $(call CLOCK_REPORT,fast) \
	    || { echo "check-clocks-bad: no clock reports of $(CHECK_STAGE), run check-clocks first"; exit 1; }
	@mkdir -p $(CLOCK_BAD)
	sed -E -f tests/checks/clock_report_bad.sed $(call CLOCK_REPORT,slow) > $(CLOCK_BAD)/clock_slow.rpt
	@out=$$($(CLOCK_JUDGE) --slow $(CLOCK_BAD)/clock_slow.rpt --fast $(call CLOCK_REPORT,fast) --pending /dev/null \
	    --handoff $(CLOCK_BAD)/clock_handoff.rst --run bad-input --command "make check-clocks-bad" 2>&1); \
	status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "check-clocks-bad: the judge passed a bad input"; exit 1; }; \
	for fault in "MISS  clock_skew .* in tx_lane 3," "MISS  gate_enable_slack .*g_ch\[2\]\.u_cg_ob\..* setup" \
	    "FAIL  the slow report has no row for region ib_slice 5" \
	    "FAIL  the slow report reads 60 SRAM clock pins on core_clk and the netlist has 64" \
	    "MISS  clock_skew  *core_clk skew 76.0 ps at SS over all flops and SRAM clock pins .* to 372.0 ps (falling-edge)"; do \
	    echo "$$out" | grep -q "$$fault" || { echo "check-clocks-bad: fault not named: $$fault"; exit 1; }; \
	done
	@for row in "^tx_lane 3 .*MISS clock_skew" "^ob_slice 2 .*MISS gate_enable_slack" "^ib_slice 5 .*no row.*FAIL"; do \
	    grep -q "$$row" $(CLOCK_BAD)/clock_handoff.rst || { echo "check-clocks-bad: hand-off row not marked: $$row"; exit 1; }; \
	done
	@for case in "clock_report_no_falling.sed|clock report cannot be judged: .*no sinks row core_clk_falling" \
	    "clock_report_no_edge.sed|clock report cannot be judged: .*row without its edge" \
	    "clock_report_rise_only.sed|the slow report's core_clk row (.* at rise,.*) is not its rising and falling-edge rows"; do \
	    sed=$${case%%|*}; fault=$${case#*|}; \
	    sed -E -f tests/checks/$$sed $(call CLOCK_REPORT,slow) > $(CLOCK_BAD)/clock_slow_edge.rpt; \
	    out=$$($(CLOCK_JUDGE) --slow $(CLOCK_BAD)/clock_slow_edge.rpt --fast $(call CLOCK_REPORT,fast) \
	        --pending /dev/null 2>&1); status=$$?; echo "$$out" | grep -E "^(MISS|FAIL)"; \
	    test $$status -ne 0 || { echo "check-clocks-bad: the judge passed the report of $$sed"; exit 1; }; \
	    echo "$$out" | grep -q "FAIL  $$fault" || { echo "check-clocks-bad: fault of $$sed not named"; exit 1; }; \
	done
	sed -E -f tests/checks/enable_from_port.sed $(FINAL_NETLIST) > $(CLOCK_BAD)/netlist.v
	@out=$$(python3 scripts/check_clock_report.py --netlist $(CLOCK_BAD)/netlist.v --sdc $(FLOW_SDC) $(SHIFT_SDC) \
	    --slow $(call CLOCK_REPORT,slow) --fast $(call CLOCK_REPORT,fast) --pending /dev/null 2>&1); \
	status=$$?; echo "$$out" | grep -E "^(MISS|FAIL)"; \
	test $$status -ne 0 || { echo "check-clocks-bad: the judge passed an enable driven from a port"; exit 1; }; \
	echo "$$out" | grep -q "MISS  gate_enable_depth .*g_ch\[0\]\.u_cg_tx\..*port or undriven net scan_en" \
	    || { echo "check-clocks-bad: enable from a port not named"; exit 1; }
	@out=$$($(CLOCK_JUDGE) --slow tests/checks/clock_report_cut.rpt --fast $(call CLOCK_REPORT,fast) \
	    --pending /dev/null 2>&1); status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "check-clocks-bad: the judge passed a cut report"; exit 1; }; \
	echo "$$out" | grep -q "FAIL  clock report cannot be judged: .*no lnk_tx" \
	    || { echo "check-clocks-bad: cut report not named"; exit 1; }
	@grep -Eq "$(PORT_GATE_ROW)" $(call CLOCK_REPORT,slow) \
	    || { echo "check-clocks-bad: the SS report of $(CHECK_STAGE) has no port gates, so their faults cannot be made"; exit 1; }
	sed -E -f tests/checks/clock_report_port_gates.sed $(call CLOCK_REPORT,slow) > $(CLOCK_BAD)/clock_slow_port.rpt
	@out=$$($(CLOCK_JUDGE) --slow $(CLOCK_BAD)/clock_slow_port.rpt --fast $(call CLOCK_REPORT,fast) --pending /dev/null \
	    --handoff $(CLOCK_BAD)/clock_handoff_port.rst --run bad-input --command "make check-clocks-bad" 2>&1); \
	status=$$?; echo "$$out" | grep -E "^(MISS|FAIL)"; \
	test $$status -ne 0 || { echo "check-clocks-bad: the judge passed the port gate faults"; exit 1; }; \
	for fault in "FAIL  the slow report names port gate g_ch\[3\]\.u_ib_slice\.u_hold\.u_port_write\.u_icg as a regional gate" \
	    "MISS  port_enable_slack .*g_ch\[1\]\.u_ob_slice\.u_hold\.u_port_read\.u_icg misses setup by 9.0 ps at SS"; do \
	    echo "$$out" | grep -q "$$fault" || { echo "check-clocks-bad: fault not named: $$fault"; exit 1; }; \
	done; \
	grep -q "^g_ch\[1\]\.u_ob_slice\.u_hold\.u_port_read\.u_icg .*MISS port_enable_slack" $(CLOCK_BAD)/clock_handoff_port.rst \
	    || { echo "check-clocks-bad: hand-off port gate row not marked"; exit 1; }
	sed -E -f tests/checks/port_gate_as_regional.sed $(FINAL_NETLIST) > $(CLOCK_BAD)/netlist_port.v
	@out=$$(python3 scripts/check_clock_report.py --netlist $(CLOCK_BAD)/netlist_port.v --sdc $(FLOW_SDC) $(SHIFT_SDC) \
	    --slow $(call CLOCK_REPORT,slow) --fast $(call CLOCK_REPORT,fast) --pending /dev/null 2>&1); \
	status=$$?; echo "$$out" | grep -E "^(MISS|FAIL)"; \
	test $$status -ne 0 || { echo "check-clocks-bad: the judge passed a port gate named as a regional gate"; exit 1; }; \
	echo "$$out" | grep -q "FAIL  the netlist names g_ch_3__u_cg_ib_u_icg_copy_90 as a regional gate, but it stands below gate" \
	    || { echo "check-clocks-bad: port gate named as a regional gate in the netlist not found"; exit 1; }
	@echo "check-clocks-bad: each fault named"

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
