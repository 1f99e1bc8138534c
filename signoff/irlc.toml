# ----------------------------------------------------------------------
# irlc.toml   sign-off configuration of the irlc block
# ----------------------------------------------------------------------

include  = "signoff/irlc.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/irlc_synth.v"
def   = "build/flow/final/irlc.def"
gds   = "build/flow/final/irlc.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irlc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irlc_shift.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
