# ----------------------------------------------------------------------
# irlc_func.sdc   functional mode constraints of irlc
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period 680
set rx_period   680
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period $rx_period   [get_ports rx_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

# Forwarded clock, so that lnk_tx_* are timed from the pin that the mirror
# samples with. tx_clk rises with core_clk and the lnk_tx port registers
# launch on the falling edge, half a cycle after the word registers, with
# no exception on that half-cycle path.
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk]

# Until the tree is built, tx_clk carries a designed delay beyond the
# output registers' clock, so that placement times the outbound window that
# the tree will give (140 ps of data path plus 90 ps at SS). A latency
# cannot differ by corner, so hold at FF reads the SS figure. Propagated
# clocks replace it once the tree is built.
set tx_branch_delay 230
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency $tx_branch_delay [get_clocks tx_clk]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Test muxes pass the functional clocks and every regional gate follows its enable
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The hold-buffer SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set west_outputs  [get_ports {fab_in_credit* fab_in_open* fab_out_valid* fab_out_data* fab_out_ready}]
set east_outputs  [get_ports {lnk_tx_data* lnk_tx_sb* tx_clk}]
set south_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

set_load 4  $west_outputs
set_load 15 $east_outputs
set_load 5  $south_outputs

# ----------------------------------------------------------------------
# core_clk, fabric router on the west edge
# ----------------------------------------------------------------------

set fabric_inputs  [get_ports {fab_in_valid* fab_in_data* fab_out_credit*}]
set fabric_outputs $west_outputs
set core_outside   [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 300 $fabric_inputs
set_input_delay  {*}$core_outside -min 0   $fabric_inputs
set_output_delay {*}$core_outside -max 300 $fabric_outputs
set_output_delay {*}$core_outside -min 0   $fabric_outputs

# ----------------------------------------------------------------------
# rx_clk and tx_clk, link wires on the east edge timed at the pins
# ----------------------------------------------------------------------

set link_inputs  [get_ports {lnk_rx_data* lnk_rx_sb*}]
set link_outputs [get_ports {lnk_tx_data* lnk_tx_sb*}]

set_input_delay  -clock rx_clk -max 340  $link_inputs
set_input_delay  -clock rx_clk -min 200  $link_inputs
set_output_delay -clock tx_clk -max 340  $link_outputs
set_output_delay -clock tx_clk -min -200 $link_outputs

# ----------------------------------------------------------------------
# apb_clk, register port on the south edge
# ----------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------
# Scan ports, idle in this mode
# ----------------------------------------------------------------------

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core_outside -max 4500 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 4500 $scan_outputs
set_output_delay {*}$core_outside -min 0    $scan_outputs

# scan_en is held low in this mode, and the testbench asserts so in every
# run, so no chain head captures its SI and scan_out is not sampled. The
# 4.5 ns budget is kept and timed over 8 core periods (5.44 ns), with hold
# at the launch edge. Over 7 periods the 260 ps left inside the block did
# not hold the chain heads' FF hold delay at SS, 2.5 times as long, beside
# the derated reference pin (ECO run eco-02).
set_multicycle_path -setup 8 -from $scan_inputs
set_multicycle_path -hold  7 -from $scan_inputs
set_multicycle_path -setup 8 -to   $scan_outputs
set_multicycle_path -hold  7 -to   $scan_outputs

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------

set async_inputs [get_ports {rst_n apb_rst_n droop_alarm*}]

# Resets are asserted at once and released through irlc_reset_sync, and the
# droop alarms enter through 2-flop synchronizers. Each keeps a bound of one
# core period to its first stage, and has no hold relation to any clock.
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

set apb_held_inputs    [get_ports {apb_pwrite apb_paddr* apb_pwdata*}]
set apb_held_registers [get_cells {u_apb.write_q* u_apb.address_q* u_apb.write_data_q*}]

# The APB address, write data and direction pass no apb_clk register. The
# core loads them only after the synchronized request, while the bus holds
# them from the setup phase until pready. They keep the bus's input delay
# on apb_clk, and their crossing takes one core period after it. Hold is
# left to the false path from apb_clk to core_clk below.
set_input_delay {*}$apb_outside -max 4500 $apb_held_inputs
set_input_delay {*}$apb_outside -min 0    $apb_held_inputs
set_max_delay [expr {4500 + $core_period}] -ignore_clock_latency \
    -from [get_clocks apb_clk] -to $apb_held_registers

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# rx_clk is mesochronous to core_clk with an unknown phase. The elastic
# buffer entries are read only behind synchronized Gray pointers, so the
# crossing needs a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# The only paths from core_clk to rx_clk are the scan links that open the
# rx_clk chains, each through a lockup latch that launches on the falling
# edge. They take the same bound as the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# apb_clk is asynchronous to core_clk. Register writes and reads cross by
# request and acknowledge through 2-flop synchronizers, with data held
# stable while the request is up.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
