# ----------------------------------------------------------------------
# equiv.mk   eqcheck of the irlc netlists against the RTL
# ----------------------------------------------------------------------
# Included after tools.mk and flow.mk. Each netlist may be given on the
# command line (make equiv-final EQUIV_FINAL_NETLIST=path).

EQUIV_DIR            := build/equiv
EQUIV_SYNTH_NETLIST  ?= $(SYNTH_NETLIST)
EQUIV_SYNTH_STAGES   ?= $(dir $(EQUIV_SYNTH_NETLIST))stages
EQUIV_FINAL_NETLIST  ?= $(FINAL_DIR)/irlc.v
EQUIV_ROUTE_DB       ?= $(ROUTED_DB)
EQUIV_ROUTE_NETLIST  := $(EQUIV_DIR)/netlists/irlc_route.v

# Slow libraries of every Vt that the layout uses, and the SRAM
EQUIV_VTS       := $(FLOW_VTS) $(filter-out $(FLOW_VTS),SLVT)
EQUIV_LIB_FILES := $(foreach vt,$(EQUIV_VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(MACRO_SLOW_LIB_FILES)

# Cells without function, and the scan outputs, which the layout drives
EQUIV_PHYSICAL_CELLS := 'FILLER*' 'TAPCELL*' '*DECAP*'
EQUIV_LAYOUT_EDITS   := --remove-port scan_out --drop-cells $(EQUIV_PHYSICAL_CELLS)

# Bad input: one AND gate of the data logic made an OR
EQUIV_MUTATION := AND2x2_ASAP7_75t_R=OR2x2_ASAP7_75t_R

EQUIV_RUN := python3 tools/equiv/check.py --top $(DESIGN_TOP) --rtl $(RTL_FILES) \
             --lib $(EQUIV_LIB_FILES) --blackbox fakeregfile_128x64

.PHONY: equiv-synth equiv-final equiv-route equiv-synth-bad equiv-final-bad equiv-route-bad

# ----------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------

equiv-synth: $(EQUIV_SYNTH_NETLIST)
	$(EQUIV_RUN) --name synth --work $(EQUIV_DIR)/synth --netlist $< \
	    --job tools/equiv/synth.yaml --stages $(EQUIV_SYNTH_STAGES)

equiv-synth-bad: $(EQUIV_SYNTH_NETLIST)
	$(EQUIV_RUN) --name synth-bad --work $(EQUIV_DIR)/synth-bad --netlist $< \
	    --job tools/equiv/synth.yaml --stages $(EQUIV_SYNTH_STAGES) \
	    --mutate $(EQUIV_MUTATION) --expect 1

# ----------------------------------------------------------------------
# Layout netlists
# ----------------------------------------------------------------------
# The final netlist comes with the final DEF. The routed database's
# netlist is the last one that CI builds.

$(FINAL_DIR)/irlc.v: $(FINAL_DIR)/irlc.def

EQUIV_LAYOUT_RUN = $(EQUIV_RUN) --job tools/equiv/layout.yaml $(EQUIV_LAYOUT_EDITS)

equiv-final: $(EQUIV_FINAL_NETLIST)
	$(EQUIV_LAYOUT_RUN) --name final --work $(EQUIV_DIR)/final --netlist $<

equiv-final-bad: $(EQUIV_FINAL_NETLIST)
	$(EQUIV_LAYOUT_RUN) --name final-bad --work $(EQUIV_DIR)/final-bad --netlist $< \
	    --mutate $(EQUIV_MUTATION) --expect 1

$(EQUIV_ROUTE_NETLIST): $(EQUIV_ROUTE_DB)
	@mkdir -p $(@D)
	EQUIV_ODB=$< EQUIV_NETLIST=$@ THREADS=2 $(PNR) -no_init -exit -threads 2 tools/equiv/layout_netlist.tcl \
	    > $(@D)/irlc_route.log 2>&1 || { tail -20 $(@D)/irlc_route.log; rm -f $@; exit 1; }
	@grep -E "^layout netlist" $(@D)/irlc_route.log

equiv-route: $(EQUIV_ROUTE_NETLIST)
	$(EQUIV_LAYOUT_RUN) --name route --work $(EQUIV_DIR)/route --netlist $<

equiv-route-bad: $(EQUIV_ROUTE_NETLIST)
	$(EQUIV_LAYOUT_RUN) --name route-bad --work $(EQUIV_DIR)/route-bad --netlist $< \
	    --mutate $(EQUIV_MUTATION) --expect 1
