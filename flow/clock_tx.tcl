# ----------------------------------------------------------------------
# clock_tx.tcl   tx_clk delay chain tracking the lnk_tx data path
# ----------------------------------------------------------------------
# The chain from the transmit tree root to the tx_clk port buffer is made
# of clock buffers, which scale between corners least of the kit's cells
# (about 1.6 from SS to FF, as the register branch does), and BUFx2 pads
# that trim. tx_clk is not inverted, and the lnk_tx registers launch on
# the falling edge. The counts give the largest least slack of the lnk_tx
# outputs over setup and hold at SS and FF. Each corner is timed in a
# session of its own, since a generated clock mixes the corners of one
# session. The stages stand together beside the port buffer, because the
# placement estimate priced long chain wires at half a stage each, and
# routed they cost nothing.

source [file join [file dirname [info script]] setup.tcl]

set measuring [info exists ::env(TX_CORNER)]
set corner    [expr {$measuring ? $::env(TX_CORNER) : "slow"}]
set session_corner $corner
set database  [expr {$measuring ? $::env(TX_DATABASE) : "$build_dir/4_cts.odb"}]

read_design_libraries [list $corner] $clock_vts
read_db $database
read_extra_layouts $clock_vts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_design_wires
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set outputs [get_ports {lnk_tx_data* lnk_tx_sb*}]

# Stage kinds in chain order, each with its cell
set root_net tx_tree_0_8_net
set kinds [list [list buffer $clock_buffer] [list pad $clock_pad_cell]]

# ----------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------

proc fall_arrival {name} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex fall max]
    if {$path eq "NULL" || $path eq ""} { error "clock tx: no arrival at $name" }
    sta::time_sta_ui [$path arrival]
}

proc net_driver_pin {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        }
    }
    error "clock tx: no driver of $net_name"
}

# The router's timer credits only the derate of the common clock path,
# where sign-off's OpenSTA credits the whole difference of late and early
# arrival at the transmit root, the lesser of its two edges. The rest is
# added to both checks, so that the counts follow sign-off's figures.
proc missing_credit {} {
    global outputs root_net
    set vertex [lindex [[sta::find_pin [net_driver_pin $root_net]] vertices] 0]
    set spreads {}
    foreach edge {rise fall} {
        set late  [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
        lappend spreads [expr {[sta::time_sta_ui [$late arrival]] - [sta::time_sta_ui [$early arrival]]}]
    }
    with_output_to_variable text { report_checks -path_delay max -to $outputs -format full_clock_expanded }
    if {![regexp -line {^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> credit]} {
        error "clock tx: no reconvergence line in the router's path report"
    }
    expr {[tcl::mathfunc::min {*}$spreads] - abs($credit)}
}

# Window slacks, and the mean delay of a stage of each kind
proc measure {} {
    global outputs root_net kinds session_corner
    estimate_parasitics -placement
    set extra [missing_credit]
    set setup [expr {[get_property [lindex [find_timing_paths -path_delay max -to $outputs] 0] slack] + $extra}]
    set hold  [expr {[get_property [lindex [find_timing_paths -path_delay min -to $outputs] 0] slack] + $extra}]
    puts [format "clock tx: %s, %.1f ps of common path credit added to both checks" $session_corner $extra]
    set figures [list $setup $hold]
    set start [fall_arrival [net_driver_pin $root_net]]
    foreach kind $kinds {
        set cells [chain_cells tx_clk_[lindex $kind 0]]
        if {![llength $cells]} {
            lappend figures 0.0
            continue
        }
        set end [fall_arrival [net_driver_pin "[lindex $cells end]_net"]]
        lappend figures [expr {($end - $start) / [llength $cells]}]
        set start $end
    }
    return $figures
}

# Chain cells of one kind, in chain order
proc chain_cells {prefix} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}_(\\d+)$" [$inst getName] -> index]} { lappend names [list $index [$inst getName]] }
    }
    lmap pair [lsort -integer -index 0 $names] { lindex $pair 1 }
}

# A one-corner session on this script prints its figures and stops here
if {$measuring} {
    puts "clock tx measure $corner [lmap value [measure] { format %.2f $value }]"
    exit
}

# ----------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "clock tx: no cell $name" }
    return $master
}

proc term_of {inst output} {
    foreach term [$inst getITerms] {
        if {$output ? [$term isOutputSignal] : [$term isInputSignal]} { return $term }
    }
    error "clock tx: [$inst getName] has no [expr {$output ? "output" : "input"}]"
}

# The chain ends at the tx_clk port buffer
set forward ""
set port_net [[$block findBTerm tx_clk] getNet]
foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} { set forward [$term getInst] }
}
if {$forward eq "" || ![regexp {^(BUF|HB)} [[$forward getMaster] getName]]} { error "clock tx: tx_clk has no port buffer" }

set box [$forward getBBox]
set forward_x [expr {[$box xMin] / double($dbu)}]
set forward_y [expr {[$box yMin] / double($dbu)}]

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc remove_chain {} {
    global root_net forward kinds
    set block [ord::get_db_block]
    set names {}
    foreach kind $kinds { set names [concat $names [chain_cells tx_clk_[lindex $kind 0]]] }
    set cells [lmap name $names { $block findInst $name }]
    foreach cell [concat $cells [list $forward]] {
        $cell setDoNotTouch 0
        [[term_of $cell 1] getNet] setDoNotTouch 0
    }
    foreach cell $cells {
        set out [[term_of $cell 1] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
    }
    set input [term_of $forward 0]
    $input disconnect
    $input connect [$block findNet $root_net]
}

proc build_chain {counts} {
    global root_net forward kinds forward_x forward_y
    remove_chain
    set block [ord::get_db_block]
    set net [$block findNet $root_net]
    set stages {}
    foreach kind $kinds count $counts {
        lassign $kind name master
        for {set i 0} {$i < $count} {incr i} { lappend stages [list tx_clk_${name}_$i $master] }
    }
    set cells {}
    foreach stage $stages {
        lassign $stage name master
        set inst [odb::dbInst_create $block [find_master $master] $name]
        place_at $inst [expr {$forward_x - 1.0}] $forward_y
        [term_of $inst 0] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [term_of $inst 1] connect $net
        lappend cells $inst
    }
    set input [term_of $forward 0]
    $input disconnect
    $input connect $net

    # Repair must leave the chain as it was measured
    foreach inst [concat $cells [list $forward]] {
        $inst setDoNotTouch 1
        [[term_of $inst 1] getNet] setDoNotTouch 1
    }
    detailed_placement
}

# Figures of the other corner, from a session of its own on a copy
proc measure_fast {} {
    global build_dir
    set copy $build_dir/4_cts_tx_trial.odb
    write_db $copy
    set ::env(TX_CORNER)   fast
    set ::env(TX_DATABASE) $copy
    set log [exec [info nameofexecutable] -no_init -exit -threads $::env(THREADS) [info script] 2>@1]
    unset ::env(TX_CORNER) ::env(TX_DATABASE)
    file delete $copy
    if {![regexp {clock tx measure fast ([^\n]+)} $log -> figures]} {
        error "clock tx: no figures from the FF session"
    }
    return $figures
}

# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------
# A chain longer by D ps at a corner adds D to setup slack there and takes
# it from hold slack. The counts whose foreseen least slack over both
# checks and both corners is largest are built and measured again, until
# they stay the same. A kind with no stage keeps the delay last measured.

set counts {13 4}
set limits {48 8}
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
    build_chain $counts
    set figures [dict create slow [measure] fast [measure_fast]]
    puts [format "clock tx: round %d, stages %s, SS setup %.1f hold %.1f, FF setup %.1f hold %.1f ps" \
        $round [join $counts /] {*}[lrange [dict get $figures slow] 0 1] {*}[lrange [dict get $figures fast] 0 1]]
    dict for {corner values} $figures {
        foreach count $counts delay [lrange $values 2 end] kind $kinds {
            if {$count} { dict set delays $corner [lindex $kind 0] $delay }
        }
    }
    puts [format "clock tx: stage delays %s ps at SS, %s at FF" \
        [join [lmap value [dict values [dict get $delays slow]] { format %.1f $value }] /] \
        [join [lmap value [dict values [dict get $delays fast]] { format %.1f $value }] /]]
    if {$round == $rounds} break

    set best ""
    lassign $limits buffer_limit pad_limit
    for {set buffer 0} {$buffer <= $buffer_limit} {incr buffer} {
        for {set pad 0} {$pad <= $pad_limit} {incr pad} {
            set least ""
            dict for {corner values} $figures {
                lassign $values setup hold
                set change 0.0
                foreach kind {buffer pad} count $counts {
                    if {[dict exists $delays $corner $kind]} {
                        set change [expr {$change + ([set $kind] - $count) * [dict get $delays $corner $kind]}]
                    }
                }
                foreach slack [list [expr {$setup + $change}] [expr {$hold - $change}]] {
                    if {$least eq "" || $slack < $least} { set least $slack }
                }
            }
            set score [expr {$least - 0.1 * ($buffer + $pad)}]
            if {$best eq "" || $score > [lindex $best 1]} { set best [list [list $buffer $pad] $score $least] }
        }
    }
    puts [format "clock tx: stages %s foresee a least slack of %.1f ps" [join [lindex $best 0] /] [lindex $best 2]]
    if {[lindex $best 0] eq $counts} break
    set counts [lindex $best 0]
}

puts [format "clock tx: kept stages %s (buffer/pad)" [join $counts /]]
save_stage 4_cts
