# ----------------------------------------------------------------------
# synth.tcl   synthesis of irlc with gatesyn
# ----------------------------------------------------------------------

set threads   $::env(THREADS)
set top       $::env(DESIGN_TOP)
set out_dir   $::env(SYNTH_DIR)
set sdc_file  $::env(FLOW_SDC)
set rtl_files $::env(RTL_FILES)

set_thread_count $threads

# Libraries at the slow corner, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_liberty {*}$::env(MACRO_SLOW_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Registers keep their names, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design $top

# Regional clock gates and their enable flops are placed by hand
set_dont_touch [get_cells -hierarchical {*u_cg_*.u_icg *u_cg_*.enable_q*}]
# and so are the SRAM port gates, whose enables stay as the RTL has them
set_dont_touch [get_cells -hierarchical {*u_port_*.u_icg}]

read_sdc -read_dir /opt/signoff $sdc_file

# gatesyn keeps case analysis at the pin it names, so the test muxes would
# also clock the rx_clk and apb_clk registers from core_clk. Synthesis
# alone takes the clocks apart, and layout and sign-off time the crossings by
# the SDC's bounds.
set_clock_groups -asynchronous -group {core_clk tx_clk} -group rx_clk -group apb_clk
set_false_path -from [get_clocks core_clk] -to [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so synthesis takes them from the register edge
set_clock_latency 0 [get_clocks {core_clk rx_clk apb_clk}]

# Each lnk_tx output is a register and a buffer, and its window against
# tx_clk is set by the clock tree, which synthesis does not see
set_false_path -to [get_ports {lnk_tx_data* lnk_tx_sb*}]

# Inner stages guide eqcheck and leave the netlist as it is
synthesize -effort medium -stages $out_dir/stages

# Reports
report_results
report_estimate -path_count 4
report_cell_usage

write_netlist $::env(SYNTH_NETLIST)
write_register_record $out_dir/registers.tsv
