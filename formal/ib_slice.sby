# ----------------------------------------------------------------------
# ib_slice.sby   count invariant of the inbound slice by induction
# ----------------------------------------------------------------------

[tasks]
prove
bad

[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang irlc_pkg.sv irlc_ib_slice.sv irlc_hold_buffer.sv irlc_port_gate.sv icg_open.sv fakeregfile_128x64.sv ib_slice_formal.sv --top ib_slice_formal

# Checks that need the link's window and the fabric's credits
delete ib_slice_formal/c:u_slice.hold_buffer_free
delete ib_slice_formal/c:u_slice.credits_bounded
delete ib_slice_formal/c:u_slice.entry_apart

# Claims of the proof
select -assert-count 1 ib_slice_formal/c:u_slice.incoming_not_ahead
select -assert-count 1 ib_slice_formal/c:u_slice.flit_edge_unreached
select -assert-count 1 ib_slice_formal/c:ahead_unreached

prep -top ib_slice_formal

# Paths count from the top folder, where make runs. The bad task reads
# the copy that make prove-bad writes.
[files]
rtl/irlc_pkg.sv
prove: rtl/irlc_ib_slice.sv
bad: build/formal/mutant/irlc_ib_slice.sv
rtl/irlc_hold_buffer.sv
rtl/irlc_port_gate.sv
formal/icg_open.sv
macros/fakeregfile_128x64.sv
formal/ib_slice_formal.sv
