# ----------------------------------------------------------------------
# clock_tx.tcl   tx_clk chain centred on the lnk_tx window at SS
# ----------------------------------------------------------------------
# The slow corner alone is loaded, so that tx_clk takes its own latency.
# Delay cells are added to or taken from the tx_clk chain until setup and
# hold slack of the lnk_tx outputs are equal at SS.

source [file join [file dirname [info script]] setup.tcl]

read_design_libraries slow $clock_vts
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_design_wires
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set outputs [get_ports {lnk_tx_data* lnk_tx_sb*}]

proc window_slacks {} {
    global outputs
    estimate_parasitics -placement
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $outputs] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -to $outputs] 0] slack]
    list $setup $hold
}

proc chain_pads {} {
    set pads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match tx_clk_pad_* [$inst getName]]} { lappend pads $inst }
    }
    return $pads
}

proc in_term {inst} {
    foreach term [$inst getITerms] { if {[$term isInputSignal]} { return $term } }
}

proc out_term {inst} {
    foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return $term } }
}

# The pad that drives the forwarding inverter
proc last_pad {} {
    foreach pad [chain_pads] {
        foreach term [[[out_term $pad] getNet] getITerms] {
            if {[$term isInputSignal] && [string match INV* [[[$term getInst] getMaster] getName]]} { return $pad }
        }
    }
    return ""
}

proc remove_last_pad {} {
    set pad  [last_pad]
    set feed [[in_term $pad] getNet]
    set out  [[out_term $pad] getNet]
    foreach term [$out getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $feed
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out
}

proc add_pad {} {
    global clock_pad_cell
    set pad  [last_pad]
    set out  [[out_term $pad] getNet]
    set count [llength [chain_pads]]
    set name tx_clk_pad_tune_$count
    while {[[ord::get_db_block] findInst $name] ne "NULL"} { incr count; set name tx_clk_pad_tune_$count }
    set new [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $clock_pad_cell] $name]
    set box [$pad getBBox]
    $new setLocation [$box xMin] [$box yMin]
    $new setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    foreach term [$out getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $net
        }
    }
    [in_term $new] connect $out
    [out_term $new] connect $net
}

if {[last_pad] eq ""} { error "clock tx: no delay cell drives the tx_clk inverter" }
for {set round 1} {$round <= 12} {incr round} {
    lassign [window_slacks] setup hold
    puts [format "clock tx: round %d, lnk_tx setup %.1f ps, hold %.1f ps at SS, %d delay cells" \
        $round $setup $hold [llength [chain_pads]]]
    set shift [expr {($hold - $setup) / 2.0}]
    if {abs($shift) < 12.0} break
    if {$shift > 0} { add_pad } else { remove_last_pad }
}

detailed_placement
save_stage 4_cts
