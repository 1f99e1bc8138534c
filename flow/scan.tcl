# ----------------------------------------------------------------------
# scan.tcl   scan flops, chains and the scan_en tree
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
# Each flop keeps its name, place and nets. SE joins scan_en, and SI joins
# the flop's own D until the chains are stitched, so that the design does
# the same in both modes.

proc swap_scan_flops {} {
    global scan_twins scan_exempt_pattern
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set twin_of [dict create]
    foreach {plain scan} $scan_twins {
        set master [$db findMaster $scan]
        if {$master eq "NULL"} { error "scan twin $scan is not in the libraries" }
        dict set twin_of $plain $master
    }

    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "no net scan_en" }

    set swapped 0
    set exempt  0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $twin_of $plain]} continue
        set name [$inst getName]
        if {[string match $scan_exempt_pattern $name]} { incr exempt; continue }

        set nets [dict create]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
        }
        set location [$inst getLocation]
        set status   [$inst getPlacementStatus]
        set orient   [$inst getOrient]

        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [dict get $twin_of $plain] $name]
        foreach pin {CLK D QN} {
            if {[dict exists $nets $pin]} { [$twin findITerm $pin] connect [dict get $nets $pin] }
        }
        [$twin findITerm SE] connect $scan_enable
        if {[dict exists $nets D]} { [$twin findITerm SI] connect [dict get $nets D] }
        $twin setOrient $orient
        $twin setLocation {*}$location
        if {$status ne "NONE"} { $twin setPlacementStatus $status }
        incr swapped
    }
    puts "scan: $swapped flops swapped, $exempt left plain by name"
    return $swapped
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
# Sixteen chains, each a vertical strip of the die. rx_clk flops form
# chains of their own, which keeps links between the rx_clk and core_clk
# trees to two a chain, and the share of rx_clk chains follows their flop
# count. The few apb_clk flops stand in one run inside the core_clk chain
# of their strip. A chain climbs the west half of its strip and comes down
# the east half, so that both ends of the strip lie at the south edge.
#
# Every chain starts and ends on an ungated core_clk flop of the south
# band, the nearest free one to its scan_in or scan_out pin. The scan ports
# are timed from the mean core_clk arrival in both modes, and the band's
# own branch is padded to that mean, while a gated or rx_clk flop can sit
# far from it in one mode and not the other. Hold delay that the shift
# mode puts on a scan_in path then stays within the functional budget.
# The clock gates' enable flops are left out, as the clock stage moves
# them, and so are the link port registers, whose outputs keep the lnk_tx
# window.

set scan_chain_count    16
set scan_band_height    1.62
set scan_sync_pattern   {*sync.stage_q*}
set scan_enable_pattern {*.u_cg_*}
set scan_input_buffer   BUFx4_ASAP7_75t_R
set scan_end_clearance  2.0

# Clock source of a flop, through gates and buffers up to a port or a test mux
proc scan_clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { error "scan: [$inst getName] has an open clock" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { error "scan: clock net [$net getName] has no driver" }
        set name [$driver getName]
        if {[string match u_rx_clk_mux.* $name]}  { return rx_clk }
        if {[string match u_apb_clk_mux.* $name]} { return apb_clk }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { error "scan: clock of [$inst getName] passes [$name], which is no gate or buffer" }
        set net [$input getNet]
    }
    error "scan: clock of [$inst getName] is deeper than 16 cells"
}

# Whether a clock gate stands between a flop and its clock port
proc scan_clock_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through bands of rows, upward or downward
proc scan_serpentine {items direction} {
    global scan_band_height
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {round($scan_band_height * $dbu)}]
    set banded {}
    foreach item $items {
        lassign $item inst x y
        lappend banded [list [expr {$y / $band}] $x $inst]
    }
    set bands [lsort -integer -unique [lmap entry $banded { lindex $entry 0 }]]
    if {$direction eq "down"} { set bands [lreverse $bands] }
    set rows [dict create]
    foreach entry $banded { dict lappend rows [lindex $entry 0] $entry }
    set order {}
    set turn  0
    foreach index $bands {
        set sort [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $sort -index 1 [dict get $rows $index]] {
            lappend order [lindex $entry 2]
        }
        incr turn
    }
    return $order
}

proc scan_end_allowed {inst clock} {
    global scan_sync_pattern scan_enable_pattern scan_band_top link_registers
    if {$clock ne "core_clk"} { return 0 }
    set name [$inst getName]
    foreach pattern [concat $scan_sync_pattern $scan_enable_pattern $link_registers] {
        if {[string match $pattern $name]} { return 0 }
    }
    if {[lindex [scan_centre $inst] 1] >= $scan_band_top} { return 0 }
    expr {![scan_clock_gated $inst]}
}

proc scan_output_net {inst} {
    set term [$inst findITerm QN]
    set net  [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_qn"]
        $term connect $net
    }
    return $net
}

proc scan_pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places a new cell at a point of the core, for legalization to settle
proc scan_place_cell {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Nearest free flop to a port that may stand at a chain's end
proc scan_nearest_end {bterm candidates taken} {
    lassign [scan_pin_location $bterm] x0 y0
    set best ""
    foreach item $candidates {
        lassign $item candidate x y
        if {[dict exists $taken $candidate]} continue
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
    }
    if {$best eq ""} { error "scan: no free flop may end the chain at [$bterm getName]" }
    return [lindex $best 0]
}

# Chains in strips of equal count, west to east
proc scan_strips {flops count clocks} {
    set flops  [lsort -integer -index 1 $flops]
    set total  [llength $flops]
    set chains {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set first   [expr {$strip * $total / $count}]
        set last    [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set middle  [expr {[llength $members] / 2}]
        set chain   [concat [scan_serpentine [lrange $members 0 [expr {$middle - 1}]] up] \
                            [scan_serpentine [lrange $members $middle end] down]]

        # apb_clk flops in one run where the first of them stands
        set apb  {}
        set rest {}
        foreach inst $chain {
            if {[dict get $clocks $inst] eq "apb_clk"} { lappend apb $inst } else { lappend rest $inst }
        }
        if {[llength $apb]} {
            set chain [linsert $rest [lsearch -exact $chain [lindex $apb 0]] {*}$apb]
        }
        lappend chains $chain
    }
    return $chains
}

proc scan_west_first {a b} {
    expr {[lindex [scan_centre [lindex $a 0]] 0] - [lindex [scan_centre [lindex $b 0]] 0]}
}

proc stitch_scan_chains {chain_file} {
    global scan_chain_count scan_input_buffer scan_end_clearance scan_band_top core_margin band_height
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Flops by place and clock
    set flops  {}
    set clocks [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [scan_centre $inst] x y
        lappend flops [list $inst $x $y]
        dict set clocks $inst [scan_clock_source $inst]
    }
    set total [llength $flops]
    if {$total < $scan_chain_count} { error "scan: $total flops for $scan_chain_count chains" }

    # Chain ends, taken out before the strips are drawn
    set scan_band_top [expr {round(($core_margin + $band_height - $scan_end_clearance) * $dbu)}]
    set candidates {}
    foreach item $flops {
        set inst [lindex $item 0]
        if {[scan_end_allowed $inst [dict get $clocks $inst]]} { lappend candidates $item }
    }
    if {[llength $candidates] < 2 * $scan_chain_count} {
        error "scan: [llength $candidates] ungated core_clk flops in the south band for $scan_chain_count chains"
    }
    set heads {}
    set tails {}
    set taken [dict create]
    for {set index 0} {$index < $scan_chain_count} {incr index} {
        foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] list {heads tails} {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} { error "scan: no port $port" }
            set inst [scan_nearest_end $bterm $candidates $taken]
            dict set taken $inst 1
            lappend $list $inst
        }
    }

    # Chains of each clock in proportion to its flops
    set rx_flops   {}
    set core_flops {}
    foreach item $flops {
        set inst [lindex $item 0]
        if {[dict exists $taken $inst]} continue
        if {[dict get $clocks $inst] eq "rx_clk"} { lappend rx_flops $item } else { lappend core_flops $item }
    }
    set rx_chains [expr {round(double($scan_chain_count) * [llength $rx_flops] / ($total - [dict size $taken]))}]
    if {[llength $rx_flops] && $rx_chains == 0} { set rx_chains 1 }
    set chains [concat [scan_strips $rx_flops $rx_chains $clocks] \
                       [scan_strips $core_flops [expr {$scan_chain_count - $rx_chains}] $clocks]]
    set chains [lsort -command [list scan_west_first] $chains]
    set chains [lmap chain $chains head $heads tail $tails { concat $head $chain $tail }]

    # Clock changes along each chain
    set allowed {core_clk,core_clk rx_clk,rx_clk core_clk,rx_clk rx_clk,core_clk apb_clk,apb_clk core_clk,apb_clk
                 apb_clk,core_clk}
    set seen [dict create]
    foreach chain $chains {
        set previous ""
        foreach inst $chain {
            if {[dict exists $seen $inst]} { error "scan: [$inst getName] is on two chains" }
            dict set seen $inst 1
            set clock [dict get $clocks $inst]
            if {$previous ne "" && "$previous,$clock" ni $allowed} {
                error "scan: chain link $previous to $clock at [$inst getName]"
            }
            set previous $clock
        }
    }
    if {[dict size $seen] != $total} { error "scan: [dict size $seen] of $total flops on chains" }

    # Links
    set lengths {}
    set wire_total 0.0
    set wire_longest 0.0
    set index 0
    foreach chain $chains {
        set in_port  [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan: no port scan_in or scan_out \[$index\]" }

        # scan_in through a port buffer to the first SI
        set in_net [$in_port getNet]
        foreach term [$in_net getITerms] { error "scan: scan_in\[$index\] already drives [[$term getInst] getName]" }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_input_buffer] "scan_in_buffer_$index"]
        set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect $buffered
        lassign [scan_pin_location $in_port] x y
        scan_place_cell $buffer $x $y

        set previous_net $buffered
        set previous ""
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous_net
            if {$previous ne ""} {
                lassign [scan_centre $previous] x0 y0
                lassign [scan_centre $inst] x1 y1
                set link [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
                set wire_total [expr {$wire_total + $link}]
                set wire_longest [expr {max($wire_longest, $link)}]
            }
            set previous_net [scan_output_net $inst]
            set previous $inst
        }

        # Last QN replaces the tie at the scan_out port buffer
        set out_net [$out_port getNet]
        set port_buffer ""
        foreach term [$out_net getITerms] {
            if {[$term isOutputSignal]} { set port_buffer [$term getInst] }
        }
        if {$port_buffer eq ""} { error "scan: scan_out\[$index\] has no driver" }
        set buffer_input [$port_buffer findITerm A]
        if {$buffer_input eq "NULL"} { error "scan: scan_out\[$index\] is driven by [[$port_buffer getMaster] getName], not a buffer" }
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous_net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }

        set first_name [[lindex $chain 0] getName]
        set last_name  [[lindex $chain end] getName]
        puts [format "scan chain %2d: %d flops, first %s, last %s" $index [llength $chain] $first_name $last_name]
        lappend lengths [llength $chain]
        incr index
    }

    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set mean     [expr {double($total) / $scan_chain_count}]
    if {$longest > 1.1 * $mean || $shortest < 0.9 * $mean} {
        error "scan: chains of $shortest to $longest flops stray over 10% from the mean of $mean"
    }
    puts [format "scan: %d flops on %d chains, %d to %d a chain, links %.0f um in all, longest %.1f um" \
        $total $scan_chain_count $shortest $longest $wire_total $wire_longest]

    # Chain file for the shift simulation
    set out [open $chain_file w]
    puts $out "# scan_chains.txt   scan chains of irlc, written by the placement stage"
    puts $out "# chain index length scan_in scan_out first last"
    puts $out "# flop chain position instance clock"
    set index 0
    foreach chain $chains {
        puts $out [format "chain %d %d scan_in\[%d\] scan_out\[%d\] %s %s" $index [llength $chain] $index $index \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    set index 0
    foreach chain $chains {
        set position 0
        foreach inst $chain {
            puts $out [format "flop %d %d %s %s" $index $position [$inst getName] [dict get $clocks $inst]]
            incr position
        }
        incr index
    }
    close $out
    puts "scan: chain file $chain_file"
}

# ----------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------
# The tree is built level by level from the SE pins up: each buffer
# drives a compact group of loads and sits at the group's centre, and the
# root stands at the port. Its cells and nets are kept from repair, which
# would otherwise take the buffers out and rebuild the net as long chains.
#
# The clock stage moves each regional gate and its enable flop to the
# median of the gate's sinks, far from where placement left them, so their
# test and SE pins are grouped at that median from the start. A wire of the
# tree longer than the span gets repeaters, since the routed wires of the
# upper levels run most of the die's height.

set scan_enable_leaf_fanout 24
set scan_enable_fanout      12
set scan_enable_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_enable_repeater    BUFx12f_ASAP7_75t_R
set scan_enable_span        40.0

# Splits items {x y payload} at the median of the longer side until each
# group holds at most size
proc scan_split {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set middle [expr {[llength $sorted] / 2}]
    concat [scan_split [lrange $sorted 0 [expr {$middle - 1}]] $size] \
           [scan_split [lrange $sorted $middle end] $size]
}

proc scan_median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Where the clock stage will put each regional gate and the cells that
# drive its enable, {instance {x y}}
proc scan_gate_sites {} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set sites [dict create]
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
            set sink [$term getInst]
            if {$sink eq $gate || [[$sink getMaster] isBlock]} continue
            lassign [scan_centre $sink] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [scan_median $xs]
        set y [scan_median $ys]
        dict set sites $gate [list $x $y]

        # Enable cells stand 1 um apart east of the gate
        set term [$gate findITerm ENA]
        for {set step 1} {$step <= 3} {incr step} {
            set driver ""
            foreach other [[$term getNet] getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq ""} break
            dict set sites $driver [list [expr {$x + $step * $dbu}] $y]
            if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} break
            set term [lindex [lmap other [$driver getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }] 0]
            if {$term eq ""} break
        }
    }
    return $sites
}

# Repeaters every span along the wire from a driver to one load
proc scan_repeat {load_term from_x from_y to_x to_y master prefix} {
    global scan_enable_span
    set block [ord::get_db_block]
    set span  [expr {$scan_enable_span * [$block getDbUnitsPerMicron]}]
    set count [expr {int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / $span)) - 1}]
    set made  {}
    if {$count < 1} { return $made }
    set net [$load_term getNet]
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$from_x + ($to_x - $from_x) * $i / ($count + 1)}]
        set y [expr {$from_y + ($to_y - $from_y) * $i / ($count + 1)}]
        set repeater [odb::dbInst_create $block $master ${prefix}_$i]
        set output   [odb::dbNet_create $block ${prefix}_${i}_net]
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        scan_place_cell $repeater $x $y
        lappend made $repeater $output
        set net $output
    }
    $load_term disconnect
    $load_term connect $net
    return $made
}

proc build_scan_enable_tree {} {
    global scan_enable_leaf_fanout scan_enable_fanout scan_enable_buffers scan_enable_repeater
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set port  [$block findBTerm scan_en]
    set net   [$port getNet]

    # Buffers and inverter pairs that timing-driven placement put on the
    # net give way
    set nets    [list $net 0]
    set pins    {}
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach {tree_net inverted} $nets {
            foreach term [$tree_net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst   [$term getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master] || [string match HB* $master]} {
                    lappend next [[$inst findITerm Y] getNet] $inverted
                } elseif {[string match INV* $master]} {
                    lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}]
                } elseif {$inverted} {
                    error "scan: [$inst getName] takes scan_en inverted"
                } else {
                    lappend pins $term
                    continue
                }
                odb::dbInst_destroy $inst
                incr removed
            }
            if {$tree_net ne $net} { odb::dbNet_destroy $tree_net }
        }
        set nets $next
    }

    # Loads at their pins, or where the clock stage will put them
    set sites [scan_gate_sites]
    set moved 0
    set loads {}
    foreach term $pins {
        if {[$term getNet] eq "NULL"} { $term connect $net }
        set inst [$term getInst]
        if {[dict exists $sites $inst]} {
            lassign [dict get $sites $inst] x y
            incr moved
        } else {
            lassign [scan_centre $inst] x y
        }
        lappend loads [list $x $y $term]
    }
    set pin_count [llength $loads]
    if {$removed} { puts "scan_en tree: $removed buffers and inverters of an earlier repair removed" }

    # Levels from the leaves up
    set repeater [$db findMaster $scan_enable_repeater]
    set kept   {}
    set level  0
    set fanout $scan_enable_leaf_fanout
    set levels {}
    while {[llength $loads] > $scan_enable_fanout || $level == 0} {
        set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
        set next {}
        set index 0
        foreach group [scan_split $loads $fanout] {
            set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
            set output [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
            set x 0
            set y 0
            foreach item $group {
                lassign $item load_x load_y term
                $term disconnect
                $term connect $output
                incr x $load_x
                incr y $load_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            [$buffer findITerm Y] connect $output
            scan_place_cell $buffer $x $y
            lappend kept $buffer $output
            foreach item $group {
                lassign $item load_x load_y term
                set prefix "scan_en_repeater_${level}_${index}_[lsearch -exact $group $item]"
                set kept [concat $kept [scan_repeat $term $x $y $load_x $load_y $repeater $prefix]]
            }
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
        }
        lappend levels [llength $next]
        set loads  $next
        set fanout $scan_enable_fanout
        incr level
    }

    # Root at the port
    set root [odb::dbInst_create $block [$db findMaster [lindex $scan_enable_buffers end]] scan_en_buffer_root]
    set root_net [odb::dbNet_create $block scan_en_tree_root]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    foreach item $loads { [lindex $item 2] connect $root_net }
    lassign [scan_pin_location $port] x y
    scan_place_cell $root $x $y
    foreach item $loads {
        lassign $item load_x load_y term
        set prefix "scan_en_repeater_root_[lsearch -exact $loads $item]"
        set kept [concat $kept [scan_repeat $term $x $y $load_x $load_y $repeater $prefix]]
    }
    lappend levels 1
    foreach object [concat $kept $root $root_net $net] { $object setDoNotTouch 1 }

    set repeaters [llength [lsearch -all -glob [lmap object $kept { $object getName }] scan_en_repeater_*_net]]
    puts "scan_en tree: $pin_count pins, $moved of them at their gate's site, [expr {[llength $levels]}] buffer levels,\
          buffers by level from the root [lreverse $levels], $repeaters repeaters"
}

# Depth and worst slew of the scan_en tree, through the buffers that
# repair may have added. Case analysis is lifted for the report alone,
# since a constant net has no slew.
proc report_scan_enable_tree {case_value} {
    set block [ord::get_db_block]
    set port  [get_ports scan_en]
    unset_case_analysis $port

    set nets   [list [[$block findBTerm scan_en] getNet]]
    set depth  0
    set worst  0.0
    set worst_pin ""
    set buffers 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set pin  "[$inst getName]/[[$term getMTerm] getName]"
                set slew [get_property [get_pins $pin] slew_max]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $pin
                }
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    set output [$inst findITerm Y]
                    lappend next [$output getNet]
                    incr buffers
                }
            }
        }
        if {[llength $next]} { incr depth }
        set nets $next
    }

    set_case_analysis $case_value $port
    puts [format "scan_en tree: %d buffers, depth %d, worst slew %.1f ps at %s" $buffers $depth $worst $worst_pin]
}
