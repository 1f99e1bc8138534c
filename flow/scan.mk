# ----------------------------------------------------------------------
# scan.mk   scan chain checks of irlc
# ----------------------------------------------------------------------
# Included after tools.mk and flow.mk.

# Placement stitches the chains with scan.tcl
INPUTS_place += flow/scan.tcl

SCAN_CHAINS    := $(FLOW_BUILD)/scan_chains.txt
SCAN_SHIFT_DIR := $(FLOW_BUILD)/scan_shift
SCAN_FINAL_DB  ?= $(ROUTED_DB)
SCAN_BROKEN_CHAIN ?= 5
SCAN_LOCKUP_CHAIN ?= 0

# Scan chain description that the hand-off views carry. The routed shift
# fails without it, and the placed one reads it only when it is named.
SCAN_DESCRIPTION       ?= $(FLOW_BUILD)/views/irlc.scan
SCAN_PLACE_DESCRIPTION ?=
SCAN_SWAP_TAIL         ?= 5
SCAN_SWAP_NETLIST      ?= $(SCAN_SHIFT_DIR)/routed.v

# Every other regional gate is made this late, in ps, so that a link into
# a late region without its lockup latch takes the bit a cycle early
SCAN_GATE_SKEW ?= 100

# Cell models come from the slow Liberty of every Vt, the clock cells' too
SCAN_SHIFT_LIBS := $(foreach vt,$(sort $(FLOW_VTS) SLVT),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

SCAN_SHIFT_RUN := python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --threads $(THREADS) \
                  --liberty "$(strip $(SCAN_SHIFT_LIBS))" --macro macros/fakeregfile_128x64.sv \
                  --gate-skew $(SCAN_GATE_SKEW)

.PHONY: scan-shift scan-shift-final scan-shift-broken scan-shift-lockup-bad scan-shift-description-bad

# Netlist and scan_en tree of a stage
$(SCAN_SHIFT_DIR)/3_place.v: $(FLOW_BUILD)/3_place.odb scripts/scan_shift_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< NETLIST=$@ $(PNR_RUN) scripts/scan_shift_netlist.tcl > $(LOG_DIR)/scan_shift_3_place.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/scan_shift_3_place.log; rm -f $@; exit 1; }
	@grep -E "^scan_en tree" $(LOG_DIR)/scan_shift_3_place.log

$(SCAN_SHIFT_DIR)/routed.v: $(SCAN_FINAL_DB) scripts/scan_shift_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< NETLIST=$@ $(PNR_RUN) scripts/scan_shift_netlist.tcl > $(LOG_DIR)/scan_shift_routed.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/scan_shift_routed.log; rm -f $@; exit 1; }
	@grep -E "^scan_en tree" $(LOG_DIR)/scan_shift_routed.log

# Shift through every chain of the placed netlist
scan-shift: $(SCAN_SHIFT_DIR)/3_place.v
	@$(SCAN_SHIFT_RUN) --netlist $< --work $(SCAN_SHIFT_DIR)/place \
	    $(if $(SCAN_PLACE_DESCRIPTION),--description $(SCAN_PLACE_DESCRIPTION)) \
	    > $(LOG_DIR)/scan_shift_place.log 2>&1; \
	    status=$$?; cat $(LOG_DIR)/scan_shift_place.log; exit $$status

# The same on the last routed stage, which the final views are written
# from, with every chain's order compared with the description
scan-shift-final: $(SCAN_SHIFT_DIR)/routed.v
	@$(SCAN_SHIFT_RUN) --netlist $< --work $(SCAN_SHIFT_DIR)/final --description $(SCAN_DESCRIPTION) \
	    > $(LOG_DIR)/scan_shift_final.log 2>&1; \
	    status=$$?; cat $(LOG_DIR)/scan_shift_final.log; exit $$status

# A copy with one link of a chain moved must fail on that chain alone
scan-shift-broken: $(SCAN_SHIFT_DIR)/3_place.v
	@if $(SCAN_SHIFT_RUN) --netlist $< --work $(SCAN_SHIFT_DIR)/broken --break-chain $(SCAN_BROKEN_CHAIN) \
	        > $(LOG_DIR)/scan_shift_broken.log 2>&1; then \
	    cat $(LOG_DIR)/scan_shift_broken.log; echo "scan shift: the broken chain passed"; exit 1; fi
	@cat $(LOG_DIR)/scan_shift_broken.log
	@test "$$(grep -c ' FAIL$$' $(LOG_DIR)/scan_shift_broken.log)" = 1 \
	    && grep -q "chain $(SCAN_BROKEN_CHAIN) length .* FAIL$$" $(LOG_DIR)/scan_shift_broken.log \
	    || { echo "scan shift: the broken copy did not fail on chain $(SCAN_BROKEN_CHAIN) alone"; exit 1; }
	@echo "scan shift: the broken copy failed on chain $(SCAN_BROKEN_CHAIN) alone, as it must"

# A copy with a buffer in place of one lockup latch must fail on that
# chain alone
scan-shift-lockup-bad: $(SCAN_SHIFT_DIR)/3_place.v
	@if $(SCAN_SHIFT_RUN) --netlist $< --work $(SCAN_SHIFT_DIR)/lockup --bypass-lockup $(SCAN_LOCKUP_CHAIN) \
	        > $(LOG_DIR)/scan_shift_lockup.log 2>&1; then \
	    cat $(LOG_DIR)/scan_shift_lockup.log; echo "scan shift: the bypassed latch passed"; exit 1; fi
	@cat $(LOG_DIR)/scan_shift_lockup.log
	@test "$$(grep -c ' FAIL$$' $(LOG_DIR)/scan_shift_lockup.log)" = 1 \
	    && grep -q "chain $(SCAN_LOCKUP_CHAIN) length .* FAIL$$" $(LOG_DIR)/scan_shift_lockup.log \
	    || { echo "scan shift: the bypassed copy did not fail on chain $(SCAN_LOCKUP_CHAIN) alone"; exit 1; }
	@echo "scan shift: the bypassed copy failed on chain $(SCAN_LOCKUP_CHAIN) alone, as it must"

# A copy of the description with two elements of one chain swapped must
# fail on that chain's description alone. The comparison comes before the
# simulation, which this target does not run.
scan-shift-description-bad: $(SCAN_SWAP_NETLIST)
	@if $(SCAN_SHIFT_RUN) --netlist $< --work $(SCAN_SHIFT_DIR)/swapped --description $(SCAN_DESCRIPTION) \
	        --swap-description $(SCAN_SWAP_TAIL) --description-only > $(LOG_DIR)/scan_shift_swapped.log 2>&1; then \
	    cat $(LOG_DIR)/scan_shift_swapped.log; echo "scan shift: the swapped description passed"; exit 1; fi
	@cat $(LOG_DIR)/scan_shift_swapped.log
	@test "$$(grep -c '^scan shift: FAIL' $(LOG_DIR)/scan_shift_swapped.log)" = 1 \
	    && grep -q "^scan shift: FAIL description of the chain at scan_out\[$(SCAN_SWAP_TAIL)\] differs" \
	        $(LOG_DIR)/scan_shift_swapped.log \
	    || { echo "scan shift: the swapped description did not fail on scan_out[$(SCAN_SWAP_TAIL)] alone"; exit 1; }
	@echo "scan shift: the swapped description failed on scan_out[$(SCAN_SWAP_TAIL)] alone, as it must"
