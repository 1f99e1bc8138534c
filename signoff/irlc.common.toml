# ----------------------------------------------------------------------
# irlc.common.toml   modes, macros, structure and crossings of irlc
# ----------------------------------------------------------------------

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

# ----------------------------------------------------------------------
# Inserted logic and allowed structure
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement, and scan_en is low in the functional mode"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each link between clock regions, open while the launching clock is low so that the next flop takes the bit half a cycle after its launch"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the bridge sees every access first in its setup phase, on apb_psel, and needs no PENABLE to follow it"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]"]
reason = "no register field lies in write data bits 15 to 12 (interface, register map)"

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["droop_alarm"]
to     = ["u_monitor.u_alarm_sync.stage_q"]
reason = "the droop alarms are asynchronous inputs, taken through 2-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge_q", "u_apb.u_bridge.request_q", "u_elastic.wr_gray"]
reason = "APB request and acknowledge levels, and the elastic buffer's Gray write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.stage_q", "u_rst_rx.stage_q"]
reason = "core and rx_clk resets, asserted at once and released through their reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_rst_apb.stage_q"]
reason = "apb_clk reset, asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_apb.stage_q"]
to     = ["u_apb.u_bus_reset_sync.stage_q"]
reason = "bus-interface reset level, set at once by apb_rst_n, that holds the core side's capture off until the bus interface has been reset, taken through a synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb.core_ready_q"]
reason = "core-ready level that holds the APB side's register access off until the core is out of reset, taken through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["g_ch[*].u_rx_lane.entry", "u_throttle.u_sideband.rx_entry"]
to     = ["g_ch[*].u_rx_lane.i1_word", "u_throttle.u_sideband.rx_byte"]
reason = "elastic buffer entries, written on rx_clk and read on core_clk only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["apb_pwrite", "apb_pwdata", "apb_paddr"]
to     = ["u_apb.write_q", "u_apb.write_data_q", "u_apb.address_q"]
reason = "APB direction, address and write data, timed on apb_clk with the bus's 4.5 ns input delay and held by the bus from the setup phase until pready; the core loads them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.read_data_q", "u_apb.error_q"]
to     = ["u_apb.u_bridge.read_data_q", "u_apb.u_bridge.error_q"]
reason = "read data and error, held on core_clk from before the acknowledge and sampled on apb_clk after the synchronized acknowledge"
