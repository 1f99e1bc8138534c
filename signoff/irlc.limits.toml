# ----------------------------------------------------------------------
# irlc.limits.toml   sign-off limits of the irlc block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 170000                    # ceiling, twice the planned 85,000 placed instances

[limits]
ir_drop_pct = 3.0

[timing]
# Longest set_max_delay. Crossings and asynchronous inputs take one core
# period. APB inputs held across the crossing count it after their 4.5 ns
# input delay on apb_clk, so the longest bound is 4.5 + 0.68 ns.
max_delay_ns = 5.180

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 0.680
uncertainty_ns = [0.008, 0.020]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Inbound link, source-synchronous to rx_clk at the pins
[[timing.port]]
name     = ["lnk_rx_*"]
modes    = ["func"]
input_ns = [0.200, 0.340]
against  = "pin"

# Outbound link, against the forwarded tx_clk at the pins
[[timing.port]]
name      = ["lnk_tx_*"]
modes     = ["func"]
output_ns = [-0.200, 0.340]
against   = "pin"
load_ff   = 15.0

# Fabric router, abutting on the west edge
[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
load_ff   = 4.0

# APB and scan on the south edge, and every port in shift
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.2     # estimate per SRAM

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_outbound_gbps"
min    = 1500

[[goal]]
figure = "bench_inbound_gbps"
min    = 1500

[[goal]]
figure = "bench_outbound_latency_cycles"
max    = 6

[[goal]]
figure = "bench_inbound_latency_cycles"
max    = 10

# A channel change, started by either side, ends within 400 cycles
[[goal]]
figure = "bench_change_cycles"
max    = 400

[[goal]]
figure = "bench_mirror_change_cycles"
max    = 400

# Outline at the 60% starting utilization of the frozen RTL: standard
# cells and SRAMs of the first floorplan over 60% give the core, and the
# die adds its margin (116.856 x 303.21 um, 35,432 um2)
[[goal]]
figure = "die_area_um2"
max    = 35500
