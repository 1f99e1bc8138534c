# ----------------------------------------------------------------------
# irlc.toml   sign-off configuration of the irlc block
# ----------------------------------------------------------------------

include  = ["signoff/irlc.limits.toml", "signoff/irlc.common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/irlc_synth.v"
def   = "build/flow/final/irlc.def"
gds   = "build/flow/final/irlc.gds"
