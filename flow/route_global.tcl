# ----------------------------------------------------------------------
# route_global.tcl   global route and repair of irlc
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_design_libraries {slow fast} $clock_vts
read_db $build_dir/4_cts.odb
read_extra_layouts $clock_vts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_design_wires
set_wire_rc -clock -layer M5

# Both corners are loaded, so that one repair weighs setup at SS and hold
# at FF together. The generated tx_clk mixes the corners here, so repair
# leaves the lnk_tx ends alone, as in the clock stage.
set_false_path -to [get_ports {lnk_tx_data* lnk_tx_sb*}]

# The scan_in port buffers keep a driving cell, so that hold repair for
# the shift mode adds its own delay cells after them rather than turning
# the port buffer into a slow one that the functional setup bound cannot
# afford
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_in_buffer_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    $inst setDoNotTouch 1
}

# Repairs keep to the data cells' Vt, SLVT being for the trees alone
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
run_hook route_start

# ----------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------
# The SRAM's M4 pins lie 24 nm from its M4 supply bars, so a via on a pin
# breaks M4 spacing to the bar. M5 is blocked over each pin edge, and the
# pins are reached by M4 from outside the macro.

set pin_edge_width 0.2
proc block_pin_edges {} {
    global pin_edge_width
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer M5]
    set edge  [expr {round($pin_edge_width * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        # Pins stand on the west edge unmirrored and on the east edge under MY
        if {[$inst getOrient] in {MY R180}} {
            set x0 [expr {[$box xMax] - $edge}]
            set x1 [$box xMax]
        } else {
            set x0 [$box xMin]
            set x1 [expr {[$box xMin] + $edge}]
        }
        odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
        incr count
    }
    puts "5_1_grt: M5 blocked over $count SRAM pin edges"
}
block_pin_edges

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

global_route -congestion_report_file $report_dir/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt_before_repair

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners 5_1_grt
save_stage 5_1_grt
