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

# The RTL that the proofs compare with
EQUIV_RTL_FILES ?= $(RTL_FILES)

EQUIV_RUN := python3 tools/equiv/check.py --top $(DESIGN_TOP) --rtl $(EQUIV_RTL_FILES) \
             --lib $(EQUIV_LIB_FILES) --blackbox fakeregfile_128x64

.PHONY: equiv-synth equiv-place equiv-final equiv-route equiv-synth-bad equiv-place-bad equiv-final-bad \
        equiv-route-bad equiv-route-copy-bad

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
# A layout netlist is proved in two steps. The placed netlist (scan flops,
# lockup latches, placement repair, one clock gate a region) is proved
# against the RTL with free registers (layout.yaml). The routed or final
# netlist is then proved against the placed one register by register
# (place_route.yaml), which pairs each copy of a regional gate that the
# clock stage makes with its gate. Together the two proofs take the routed
# or final netlist to the RTL; each target runs both. The final netlist
# comes with the final DEF. The routed database's netlist is the last one
# that CI builds.

$(FINAL_DIR)/irlc.v: $(FINAL_DIR)/irlc.def

EQUIV_PLACE_DB      ?= $(FLOW_BUILD)/3_place.odb
EQUIV_PLACE_NETLIST := $(EQUIV_DIR)/netlists/irlc_place.v

# Bad input of the second step: one copy of a regional gate takes another
# region's enable
EQUIV_COPY_BORROW := 'g_ch_0__u_cg_ib_u_icg_copy_1:ENA=g_ch[1].u_cg_ib.u_icg:ENA'

EQUIV_LAYOUT_RUN = $(EQUIV_RUN) --job tools/equiv/layout.yaml $(EQUIV_LAYOUT_EDITS)
EQUIV_STEP_RUN   = python3 tools/equiv/check.py --top $(DESIGN_TOP) --golden $(EQUIV_PLACE_NETLIST) \
                   --lib $(EQUIV_LIB_FILES) --job tools/equiv/place_route.yaml $(EQUIV_LAYOUT_EDITS)

define EQUIV_NETLIST_RECIPE
@mkdir -p $(@D)
EQUIV_ODB=$< EQUIV_NETLIST=$@ THREADS=2 $(PNR) -no_init -exit -threads 2 tools/equiv/layout_netlist.tcl \
    > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
@grep -E "^layout netlist" $(basename $@).log
endef

$(EQUIV_PLACE_NETLIST): $(EQUIV_PLACE_DB)
	$(EQUIV_NETLIST_RECIPE)

$(EQUIV_ROUTE_NETLIST): $(EQUIV_ROUTE_DB)
	$(EQUIV_NETLIST_RECIPE)

# First step: the placed netlist against the RTL
equiv-place: $(EQUIV_PLACE_NETLIST)
	$(EQUIV_LAYOUT_RUN) --name place --work $(EQUIV_DIR)/place --netlist $<

equiv-place-bad: $(EQUIV_PLACE_NETLIST)
	$(EQUIV_LAYOUT_RUN) --name place-bad --work $(EQUIV_DIR)/place-bad --netlist $< \
	    --mutate $(EQUIV_MUTATION) --expect 1

# Both steps for the routed and the final netlist
equiv-route: equiv-place $(EQUIV_ROUTE_NETLIST) $(EQUIV_PLACE_NETLIST)
	$(EQUIV_STEP_RUN) --name route --work $(EQUIV_DIR)/route --netlist $(EQUIV_ROUTE_NETLIST)

equiv-final: equiv-place $(EQUIV_FINAL_NETLIST) $(EQUIV_PLACE_NETLIST)
	$(EQUIV_STEP_RUN) --name final --work $(EQUIV_DIR)/final --netlist $(EQUIV_FINAL_NETLIST)

# Bad inputs of the second step. With copies paired by their inputs
# rather than by name, eqcheck gives a difference as no answer (exit 2)
# that names the register whose data differs (NAME:data differs) or the
# SRAM input pin that differs (NAME differs, since a box is compared at
# its pins); a copy on another region's enable makes the clock of its
# registers differ (NAME:clock differs). The mutation takes the first
# AND2 of the netlist, which drives an SRAM address pin on route-15.
EQUIV_DATA_DIFFERS := (data differs|^[^ :]+ differs)
equiv-route-bad: $(EQUIV_ROUTE_NETLIST) $(EQUIV_PLACE_NETLIST)
	$(EQUIV_STEP_RUN) --name route-bad --work $(EQUIV_DIR)/route-bad --netlist $(EQUIV_ROUTE_NETLIST) \
	    --mutate $(EQUIV_MUTATION) --expect 2 --expect-reason unmatched-registers --expect-detail "$(EQUIV_DATA_DIFFERS)"

equiv-route-copy-bad: $(EQUIV_ROUTE_NETLIST) $(EQUIV_PLACE_NETLIST)
	$(EQUIV_STEP_RUN) --name route-copy-bad --work $(EQUIV_DIR)/route-copy-bad \
	    --netlist $(EQUIV_ROUTE_NETLIST) --borrow-pin $(EQUIV_COPY_BORROW) \
	    --expect 2 --expect-reason unmatched-registers --expect-detail "clock differs"

equiv-final-bad: $(EQUIV_FINAL_NETLIST) $(EQUIV_PLACE_NETLIST)
	$(EQUIV_STEP_RUN) --name final-bad --work $(EQUIV_DIR)/final-bad --netlist $(EQUIV_FINAL_NETLIST) \
	    --mutate $(EQUIV_MUTATION) --expect 2 --expect-reason unmatched-registers --expect-detail "$(EQUIV_DATA_DIFFERS)"
