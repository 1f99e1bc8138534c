# ----------------------------------------------------------------------
# clock.tcl   clock trees of irlc, not built yet
# ----------------------------------------------------------------------
# The stage reads the placed design and stops, since the designed
# core_clk trunk, the tx_clk branch and the rx_clk spine are not written.

source [file join [file dirname [info script]] setup.tcl]

read_design_libraries
read_db $build_dir/3_place.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_design_wires

error "clock: the clock trees are not built yet; the placed design is $build_dir/3_place.odb"
