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

# Targets of revision 3: power at TT on the unchanged workload run at
# most 320 mW, the standard cells' share of it (power_mw less
# macro_power_mw) no more than route-13's 130.8 mW, and cell area below
# route-13's 14,742 um2
[[goal]]
figure = "power_mw"
max    = 320

[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 130.8

[[goal]]
figure = "cell_area_um2"
max    = 14742.0

# Faults of the SRAM port gates: a read gate and a write gate held
# closed must each fail the bench
[[fault]]
patch = "tests/faults/port_read_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_write_closed.patch"
fails = "bench"
