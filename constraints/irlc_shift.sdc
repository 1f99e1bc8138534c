# ----------------------------------------------------------------------
# irlc_shift.sdc   scan shift mode constraints of irlc
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# Every chain shifts on core_clk at 100 MHz. The test muxes put core_clk
# on the rx_clk and apb_clk trees, so those ports carry no clock here.

set shift_period 10000
set async_bound  680

create_clock -name core_clk -period $shift_period [get_ports core_clk]
# tx_clk rises with core_clk, as in the functional mode
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Test muxes select core_clk, and scan_en holds every regional gate open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The muxes deselect the functional clocks in this mode. The tester holds
# apb_clk low. At the chip rx_clk is the mirror's tx_clk, which runs while
# the mirror shifts; it reaches only the mux and is not timed here.
set_case_analysis 0 [get_ports {rx_clk apb_clk}]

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

# The tester's 5 fF stands in for the router's 4 fF on the west edge
set_load 5  $west_outputs
set_load 15 $east_outputs
set_load 5  $south_outputs

# ----------------------------------------------------------------------
# core_clk at every port
# ----------------------------------------------------------------------

set timed_inputs [get_ports {fab_in_valid* fab_in_data* fab_out_credit* lnk_rx_data* lnk_rx_sb*
                             apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}]
set timed_outputs [get_ports {fab_in_credit* fab_in_open* fab_out_valid* fab_out_data* fab_out_ready
                              lnk_tx_data* lnk_tx_sb* apb_prdata* apb_pready apb_pslverr scan_out*}]
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 4500 $timed_inputs
set_input_delay  {*}$core_outside -min 0    $timed_inputs
set_output_delay {*}$core_outside -max 4500 $timed_outputs
set_output_delay {*}$core_outside -min 0    $timed_outputs

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------

set async_inputs [get_ports {rst_n apb_rst_n droop_alarm*}]

# Resets are asserted at once and released through irlc_reset_sync, and the
# droop alarms enter through 2-flop synchronizers. Each keeps the bound of
# the functional mode to its first stage, and has no hold relation.
set_max_delay $async_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
