# ----------------------------------------------------------------------
# flow.mk   stages of the irlc layout flow
# ----------------------------------------------------------------------
# Each stage keeps a signature of its inputs (files, settings) and runs
# again only when that content changes, whatever the files' dates.

DESIGN_TOP   := irlc
FLOW_BUILD   := build/flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_VTS     ?= RVT LVT
FLOW_SDC     := constraints/irlc_func.sdc
SHIFT_SDC    := constraints/irlc_shift.sdc

# Flops without a scan twin and cells that congest, never used
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp33*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx1_* ICGx3* ICGx4* ICGx5* \
                  ICGx6* ICGx8* ICGx2p67* *DC_ASAP7*

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

LIB_DIR     := $(PLATFORM_DIR)/lib/NLDM
LEF_TAG_RVT := R
LEF_TAG_LVT := L
LEF_TAG_SLVT:= SL
SLOW_LIB_FILES := $(foreach vt,$(FLOW_VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(LEF_TAG_$(vt))_1x_220121a.lef)
MACRO_LEFS           := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_SLOW_LIB_FILES := $(LIB_DIR)/fakeregfile_128x64.lib

SYNTH_DIR     := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/irlc_synth.v
LOG_DIR       := $(FLOW_BUILD)/logs
FINAL_DIR     := $(FLOW_BUILD)/final

# Last routed stage, which the final views and the checks read
ROUTED_STAGE  := 5_3_eco
ROUTED_DB     := $(FLOW_BUILD)/$(ROUTED_STAGE).odb
ROUTED_LOG    := $(LOG_DIR)/$(ROUTED_STAGE).log

export DESIGN_TOP FLOW_BUILD PLATFORM_DIR FLOW_VTS FLOW_SDC SHIFT_SDC DONT_USE_CELLS RTL_FILES THREADS
export SLOW_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS MACRO_SLOW_LIB_FILES SYNTH_DIR SYNTH_NETLIST FLOW_HOOKS

FLOW_TCL := flow/setup.tcl flow/settings.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

INPUTS_synth     := $(RTL_FILES) tools/synth.tcl $(FLOW_SDC)
INPUTS_floorplan := $(SYNTH_NETLIST) $(FLOW_TCL) flow/floorplan.tcl flow/scan.tcl flow/power_grid.tcl $(FLOW_SDC)
INPUTS_place     := $(FLOW_BUILD)/2_floorplan.odb $(FLOW_TCL) flow/place.tcl flow/report.tcl $(FLOW_SDC)
INPUTS_cts       := $(FLOW_BUILD)/3_place.odb $(FLOW_TCL) flow/clock.tcl flow/clock_tx.tcl flow/report.tcl $(FLOW_SDC)
INPUTS_grt       := $(FLOW_BUILD)/4_cts.odb $(FLOW_TCL) flow/route_global.tcl flow/report.tcl $(FLOW_SDC)
INPUTS_shift     := $(FLOW_BUILD)/5_1_grt.odb $(FLOW_TCL) flow/route_shift.tcl flow/report.tcl $(FLOW_SDC) $(SHIFT_SDC)
INPUTS_route     := $(FLOW_BUILD)/5_1_shift.odb $(FLOW_TCL) flow/route.tcl flow/report.tcl $(FLOW_SDC)
INPUTS_eco       := $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef $(FLOW_TCL) flow/eco.tcl flow/eco_hold.tcl \
                    flow/eco_tx.tcl flow/hold_cells.tcl flow/report.tcl $(FLOW_SDC) $(SHIFT_SDC)
INPUTS_final     := $(ROUTED_DB) $(FLOW_TCL) flow/final.tcl $(FLOW_SDC)
SETTINGS         := $(FLOW_VTS) | $(DONT_USE_CELLS) | $(PLATFORM_DIR)
# The ECO stage's sessions are part of its inputs
SETTINGS_eco      = $(ECO_SESSIONS)

.PHONY: synth floorplan place cts clock-report cell-census tx-budget global-route route final eco picture route-picture \
        region-report check-route check-route-bad check-floorplan early clean-flow eco-hold-bad FORCE

synth:     $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place:     $(FLOW_BUILD)/3_place.odb

# ----------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------

$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D) $(LOG_DIR)
	@{ sha256sum $(INPUTS_$*); echo '$(SETTINGS)'; $(if $(SETTINGS_$*),echo '$(SETTINGS_$*)';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(FLOW_BUILD)/floorplan.inputs: $(SYNTH_NETLIST)
$(FLOW_BUILD)/place.inputs:     $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/cts.inputs:       $(FLOW_BUILD)/3_place.odb
$(FLOW_BUILD)/grt.inputs:       $(FLOW_BUILD)/4_cts.odb
$(FLOW_BUILD)/shift.inputs:     $(FLOW_BUILD)/5_1_grt.odb
$(FLOW_BUILD)/route.inputs:     $(FLOW_BUILD)/5_1_shift.odb
$(FLOW_BUILD)/eco.inputs:       $(FLOW_BUILD)/5_route.odb
$(FLOW_BUILD)/final.inputs:     $(ROUTED_DB)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.inputs
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area" $(LOG_DIR)/1_synth.log

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	FLOW_SDC=$(FLOW_SDC) SYNTH_NETLIST=$(SYNTH_NETLIST) $(PNR_RUN) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/2_floorplan.log; exit 1; }
	@grep -E "^outline|^scan:|^write-mask" $(LOG_DIR)/2_floorplan.log

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.inputs
	$(PNR_RUN) flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1 || { tail -20 $(LOG_DIR)/3_place.log; exit 1; }
	@grep -E "^3_place:|GRT-0096|Total  " $(LOG_DIR)/3_place.log

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.inputs
	$(PNR_RUN) flow/clock.tcl > $(LOG_DIR)/4_cts.log 2>&1 || { tail -20 $(LOG_DIR)/4_cts.log; exit 1; }
	@grep -E "^clock:|^4_cts:" $(LOG_DIR)/4_cts.log
	$(PNR_RUN) flow/clock_tx.tcl > $(LOG_DIR)/4_cts_tx.log 2>&1 || { tail -20 $(LOG_DIR)/4_cts_tx.log; exit 1; }
	@grep -E "^clock tx:" $(LOG_DIR)/4_cts_tx.log

# Insertion, skew and the lnk_tx window, one corner a session
clock-report: $(FLOW_BUILD)/4_cts.odb
	for corner in slow fast; do \
	    CORNER=$$corner $(PNR_RUN) flow/clock_report.tcl > $(LOG_DIR)/4_cts.clock_$$corner.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/4_cts.clock_$$corner.log; exit 1; }; \
	    grep -E "^clock report" $(LOG_DIR)/4_cts.clock_$$corner.log; \
	done

global-route: $(FLOW_BUILD)/5_1_grt.odb
route:        $(FLOW_BUILD)/5_route.odb
final:        $(FINAL_DIR)/irlc.gds

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/grt.inputs
	$(PNR_RUN) flow/route_global.tcl > $(LOG_DIR)/5_1_grt.log 2>&1 || { tail -20 $(LOG_DIR)/5_1_grt.log; exit 1; }
	@grep -E "^5_1_grt|GRT-0096|Total  " $(LOG_DIR)/5_1_grt.log

$(FLOW_BUILD)/5_1_shift.odb: $(FLOW_BUILD)/shift.inputs
	$(PNR_RUN) flow/route_shift.tcl > $(LOG_DIR)/5_1_shift.log 2>&1 || { tail -20 $(LOG_DIR)/5_1_shift.log; exit 1; }
	@grep -E "^5_1_shift" $(LOG_DIR)/5_1_shift.log

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.inputs
	$(PNR_RUN) flow/route.tcl > $(LOG_DIR)/5_2_route.log 2>&1 || { tail -20 $(LOG_DIR)/5_2_route.log; exit 1; }
	@grep -E "^5_route|^route_end" $(LOG_DIR)/5_2_route.log

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------
# The DEF and netlist come from the router, the GDS from KLayout, which
# merges the cells' layouts. The SRAM view has no layout, so its cells
# stay empty in the GDS.

KLAYOUT_TECH  := $(FINAL_DIR)/irlc.lyt
CELL_GDS      := $(foreach vt,$(FLOW_VTS) SLVT,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(LEF_TAG_$(vt))_220121a.gds)
GDS_EMPTY     := fakeregfile.*

$(FINAL_DIR)/irlc.def: $(FLOW_BUILD)/final.inputs
	@mkdir -p $(FINAL_DIR)
	FINAL_DIR=$(FINAL_DIR) ROUTED_DB=$(ROUTED_DB) $(PNR_RUN) flow/final.tcl > $(LOG_DIR)/6_final.log 2>&1 || { tail -20 $(LOG_DIR)/6_final.log; exit 1; }
	@grep -E "^final" $(LOG_DIR)/6_final.log

$(KLAYOUT_TECH): $(FINAL_DIR)/irlc.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@ --lef-files $(TECH_LEF) $(foreach vt,$(FLOW_VTS) SLVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(LEF_TAG_$(vt))_1x_220121a.lef) \
	    $(MACRO_LEFS) --reference-dir $(FINAL_DIR) > $(LOG_DIR)/6_klayout_tech.log 2>&1

$(FINAL_DIR)/irlc.gds: $(FINAL_DIR)/irlc.def $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL_DIR)/irlc.def -rd in_files="$(CELL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_gds.log; rm -f $@; exit 1; }
	@grep -iE "error|warn" $(LOG_DIR)/6_gds.log | head -5; ls -l $@

# ----------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------
# One corner and one mode a session, as sign-off times them: FF measures
# the clock branches, SS pads early branches, the capture registers and
# SRAM clock pins, SS writes each end's setup slack before each of the FF
# hold repairs, one a mode. Each scene then writes the hold delay cells'
# delays and their ends' slack, the FF shift session, which binds most
# removals, takes out the cells that no check needs, each scene reads the
# new routes, and an FF session puts back the cells on any end that
# missed. An SS session then mends slew, capacitance and setup that the
# new routes broke, and the hold steps run once more on the result, since
# the mend's larger cells shorten paths (FF hold fell from 2.6 to 0.2 ps
# on the first revision 3 layout). Two sessions (tx-) then move the
# earliest lnk_tx ports' output buffers to a slower Vt, within the FF
# setup slack of each, so that the window holds by the clock report's
# timer too. Every corner reports the slack of each mode. A failed
# session removes the database, so that the next call runs the stage
# again.

eco: $(FLOW_BUILD)/5_3_eco.odb

ECO_LOG      := $(LOG_DIR)/5_3_eco.log
ECO_SCENES   := slow:func typical:func fast:func slow:shift typical:shift fast:shift
ECO_AFTER_TRIM := restore:fast:shift mend:slow:func setup:slow:func hold:fast:func setup:slow:func hold:fast:shift
ECO_SESSIONS := branches:fast:func pad:slow:func setup:slow:func hold:fast:func setup:slow:func hold:fast:shift \
                $(addprefix delays:,$(ECO_SCENES)) trim:fast:shift $(addprefix recheck:,$(ECO_SCENES)) $(ECO_AFTER_TRIM) \
                tx-slack:fast:func tx-balance:slow:func tx-check:slow:func tx-check:fast:func \
                check:slow:func check:typical:func check:fast:func check:slow:shift check:typical:shift check:fast:shift

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/eco.inputs
	@rm -f $(ECO_LOG)
	@for session in $(ECO_SESSIONS); do \
	    set -- $$(echo $$session | tr : ' '); \
	    case $$1 in \
	        tx-*) script=flow/eco_tx.tcl; step=TX_STEP=$${1#tx-} ;; \
	        *)    script=flow/eco.tcl;    step=ECO_STEP=$$1 ;; \
	    esac; \
	    echo "$$step CORNER=$$2 ECO_MODE=$$3 $(PNR_RUN) $$script"; \
	    env $$step CORNER=$$2 ECO_MODE=$$3 $(PNR_RUN) $$script >> $(ECO_LOG) 2>&1 \
	        || { tail -20 $(ECO_LOG); rm -f $@; exit 1; }; \
	done
	@grep -E "^5_3_eco" $(ECO_LOG)

# ----------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------

picture: $(FLOW_BUILD)/3_place.odb
	STAGE=3_place $(VIEW_RUN) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

route-picture: $(ROUTED_DB)
	STAGE=$(ROUTED_STAGE) $(VIEW_RUN) flow/picture.tcl > $(LOG_DIR)/route_picture.log 2>&1 || { tail -20 $(LOG_DIR)/route_picture.log; exit 1; }

# Spread of each clock region's flops in a saved stage (STAGE, 3_place)
region-report:
	$(PNR_RUN) flow/region_report.tcl > $(LOG_DIR)/regions.log 2>&1 || { tail -20 $(LOG_DIR)/regions.log; exit 1; }
	@grep -E "^regions" $(LOG_DIR)/regions.log

# Constraints, macros, supply and wiring of the last routed stage
check-route: $(ROUTED_DB)
	ROUTED_DB=$(ROUTED_DB) $(PNR_RUN) flow/check_route.tcl > $(LOG_DIR)/check_route.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/check_route.log; exit 1; }
	python3 scripts/check_route.py --check-log $(LOG_DIR)/check_route.log --route-log $(ROUTED_LOG) \
	    --stage $(ROUTED_STAGE) --pending signoff/pending

# The route check must fail on its bad inputs, naming each fault
check-route-bad:
	@out=$$(python3 scripts/check_route.py --check-log tests/route/check_bad.log \
	    --route-log tests/route/route_bad.log --stage 5_route --pending /dev/null 2>&1); status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "check-route-bad: the check passed a bad input"; exit 1; }; \
	for fault in "constraint matches nothing" "unconstrained end g_ch" "illegal macros" "unconnected supply" \
	    "unrouted nets" "router violations" "negative slack at slow" "negative slack at fast"; do \
	    echo "$$out" | grep -q "MISS.*$$fault" || { echo "check-route-bad: fault not named: $$fault"; exit 1; }; \
	done; echo "check-route-bad: each fault named"

check-floorplan: $(FLOW_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/3_place.def --settings flow/settings.tcl \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/irlc.toml --early $(FLOW_BUILD)/3_place.def --out build/signoff-flow-early

clean-flow:
	rm -rf $(FLOW_BUILD)

# lnk_tx window budget, one corner a session
tx-budget: $(FLOW_BUILD)/4_cts.odb
	for corner in slow typical fast; do \
	    CORNER=$$corner $(PNR_RUN) flow/tx_budget.tcl > $(LOG_DIR)/tx_budget_$$corner.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/tx_budget_$$corner.log; exit 1; }; \
	    grep -E "^tx budget" $(LOG_DIR)/tx_budget_$$corner.log; \
	done

# Placed cells by kind at each saved stage
CENSUS_STAGES := 3_place 4_cts 5_1_grt 5_1_shift 5_route $(ROUTED_STAGE)

cell-census:
	for stage in $(sort $(CENSUS_STAGES)); do \
	    STAGE=$$stage $(PNR_RUN) flow/cell_census.tcl > $(LOG_DIR)/census_$$stage.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/census_$$stage.log; exit 1; }; \
	    grep -E "^cells|^hold cells" $(LOG_DIR)/census_$$stage.log; \
	done

# ----------------------------------------------------------------------
# Hold trim judged cell by cell
# ----------------------------------------------------------------------
# With HOLD_TRIM_ALONE=1 each hold delay cell is judged on its own slack,
# so every cell of a chain can go. On a copy of the database before the
# trim, the recheck must then report hold misses, the put-back must act,
# and after the stage's later sessions (put-back, mend and hold repair) a
# second recheck must find none, or the target fails.

ECO_BAD := build/eco_hold_bad

eco-hold-bad: $(FLOW_BUILD)/5_3_eco.odb
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/reports
	cp $(FLOW_BUILD)/5_3_eco_before_trim.odb $(ECO_BAD)/5_3_eco.odb
	cp $(FLOW_BUILD)/5_3_eco_before_trim.spef $(ECO_BAD)/5_3_eco.spef
	cp $(FLOW_BUILD)/reports/5_3_eco.hold_delays.*.txt $(ECO_BAD)/reports/
	@set -e; run() { FLOW_BUILD=$(ECO_BAD) ECO_STEP=$$1 CORNER=$$2 ECO_MODE=$$3 $(PNR_RUN) flow/eco.tcl \
	        >> $(ECO_BAD)/eco.log 2>&1 || { tail -20 $(ECO_BAD)/eco.log; exit 1; }; }; \
	HOLD_TRIM_ALONE=1 run trim fast shift; \
	for scene in $(ECO_SCENES); do run recheck $$(echo $$scene | tr : ' '); done; \
	for session in $(ECO_AFTER_TRIM); do run $$(echo $$session | tr : ' '); done; \
	for scene in $(ECO_SCENES); do run recheck $$(echo $$scene | tr : ' '); done
	@grep -E "^5_3_eco: hold trim" $(ECO_BAD)/eco.log
	@python3 scripts/check_hold_trim.py $(ECO_BAD)/eco.log
