# ----------------------------------------------------------------------
# irlc_eco.toml   sign-off configuration of the irlc logic ECO level
# ----------------------------------------------------------------------
# The frozen level's final database with the change of eco/irlc.patch.
# The bench and the RTL are the patched copy that make builds.

include  = ["signoff/irlc.limits.toml", "signoff/irlc.common.toml"]
name     = "irlc_eco"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/irlc_synth.v"
def   = "build/eco/final/irlc.def"
gds   = "build/eco/final/irlc.gds"

# ----------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------

[frozen]
start  = "build/flow/final/irlc.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_throttle.u_sideband.quiet", "u_throttle.u_sideband.quiet_frames[0]", "u_throttle.u_sideband.quiet_frames[1]"]
reason = "the three flops of the sideband's quiet time are new sinks of the ungated core_clk leaf that clocks rx_live"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_resized"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 1500
