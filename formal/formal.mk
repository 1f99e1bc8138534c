# ----------------------------------------------------------------------
# formal.mk   proof of the inbound slice's count invariant
# ----------------------------------------------------------------------

FORMAL_DIR := build/formal
FORMAL_SBY := formal/ib_slice.sby

.PHONY: prove prove-bad

# Only a PASS from the proof passes. UNKNOWN, FAIL and ERROR fail.
prove:
	@mkdir -p $(FORMAL_DIR)
	@sby -f $(FORMAL_SBY) prove --prefix $(FORMAL_DIR)/ib_slice > $(FORMAL_DIR)/ib_slice_prove.log 2>&1; \
	status=$$?; log=$(FORMAL_DIR)/ib_slice_prove.log; \
	grep -E "Temporal induction|summary: (engine|Elapsed clock)|DONE" $$log; \
	test $$status -eq 0 || { echo "prove: the proof did not pass (exit $$status), see $$log"; exit 1; }; \
	test "$$(cut -d' ' -f1 $(FORMAL_DIR)/ib_slice_prove/status 2>/dev/null)" = PASS \
	    || { echo "prove: no PASS status, see $$log"; exit 1; }

# Bad input: a copy of the slice whose marker rule takes a marker exactly
# 128 ahead, as revision 1 read it. The target passes only when the
# proof fails on incoming_not_ahead.
FORMAL_MUTANT := $(FORMAL_DIR)/mutant/irlc_ib_slice.sv

prove-bad:
	@rm -rf $(dir $(FORMAL_MUTANT)) && mkdir -p $(dir $(FORMAL_MUTANT))
	@sed 's/assign marker_behind = .*;/assign marker_behind = marker_lag[COUNT_BITS-1];/' \
	    rtl/irlc_ib_slice.sv > $(FORMAL_MUTANT)
	@test "$$(diff rtl/irlc_ib_slice.sv $(FORMAL_MUTANT) | grep -c '^>')" = 1 \
	    || { echo "prove-bad: the mutation did not change exactly one line"; exit 1; }
	@sby -f $(FORMAL_SBY) bad --prefix $(FORMAL_DIR)/ib_slice > $(FORMAL_DIR)/ib_slice_bad.log 2>&1; \
	status=$$?; log=$(FORMAL_DIR)/ib_slice_bad.log; \
	grep -E "Assert failed|BMC failed|summary: (engine|Elapsed clock)|DONE" $$log; \
	test $$status -ne 0 || { echo "prove-bad: the proof passed a bad input"; exit 1; }; \
	test "$$(cut -d' ' -f1 $(FORMAL_DIR)/ib_slice_bad/status 2>/dev/null)" = FAIL \
	    || { echo "prove-bad: the proof ended without FAIL (exit $$status), see $$log"; exit 1; }; \
	grep -q "basecase: .*Assert failed in ib_slice_formal: u_slice.incoming_not_ahead" $$log \
	    || { echo "prove-bad: incoming_not_ahead did not fail, see $$log"; exit 1; }; \
	echo "prove-bad: the proof failed on the bad input, as expected"
