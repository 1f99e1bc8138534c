# ----------------------------------------------------------------------
# scan.tcl   scan flops, chains, lockup latches and the scan_en tree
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
# Sixteen chains, ordered by clock region: the gated net of one regional
# gate, the ungated core_clk tree, the rx_clk tree or the apb_clk tree.
# rx_clk flops form chains of their own, one vertical strip each, and the
# share of rx_clk chains follows their flop count. A strip chain climbs the
# west half of its strip and comes down the east half, so that both ends
# lie at the south edge.
#
# The other chains take the gated regions and the apb_clk run whole. A
# search over the region sizes finds the fewest groups that each fit one
# chain. Each group, from the south, opens with the southernmost free
# region of its largest size and takes for every other place the nearest
# free region of that size, and a chain left without a group holds
# ungated flops alone. Ungated flops fill every chain up to an equal
# length: a chain opens with those of the band, passes its regions from
# south to north, and closes with those above the band. Each run is
# walked from the flop nearest to where the last one ended, and ends on
# its flop nearest to the next run, so that the links between regions
# stay short.
#
# Every chain ends on an ungated core_clk flop of the south band, the
# nearest free one to its scan_out pin, and starts on the nearest free one
# to its scan_in pin, or ahead of it on a run of falling-edge flops. The scan ports
# are timed from the mean core_clk arrival in both modes, and the band's
# own branch is padded to that mean, while a gated or rx_clk flop can sit
# far from it in one mode and not the other. Hold delay that the shift
# mode puts on a scan_in path then stays within the functional budget.
# The clock gates' enable flops are left out, as the clock stage moves
# them, and so are the link port registers, whose outputs keep the lnk_tx
# window.
#
# The falling-edge flops, the lnk_tx port registers, form one run a clock
# region, and each run stands at the head of its own chain, ahead of every
# rising-edge flop. A bit then moves one place a cycle: a falling-edge
# flop that followed a rising-edge one would take the bit that the rising
# edge had just launched. The longest runs go first, each to the shortest
# chain left. A run is walked from its scan_in pin and ends on its flop
# nearest to the chain's first rising-edge flop, the flop of the run's
# own clock region nearest to the run. That link is timed over half a
# cycle in the functional mode, so it is kept short and within the
# region, and the chain goes on from there to its head in the south band.
#
# Where a link passes from one region to another, a lockup latch stands
# beside the capturing flop. It is clocked from the launching flop's clock
# net and open while that clock is low, so the capturing flop sees the
# bit half a cycle after the launching edge, whatever the two trees'
# arrivals. The clock stage builds the launching region's tree over it.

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

# Clock region of a flop: the regional gate that it stands behind, else
# its clock source
proc scan_clock_region {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { error "scan: [$inst getName] has an open clock" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { error "scan: clock net [$net getName] has no driver" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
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

proc scan_clock_gated {inst} {
    expr {[scan_clock_region $inst] ni {core_clk rx_clk apb_clk}}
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

# Chains in strips of equal count, west to east, each one run of
# {inst x y} in serpentine order
proc scan_strips {flops count} {
    set flops  [lsort -integer -index 1 $flops]
    set total  [llength $flops]
    set place  [dict create]
    foreach item $flops { dict set place [lindex $item 0] $item }
    set chains {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set first   [expr {$strip * $total / $count}]
        set last    [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set middle  [expr {[llength $members] / 2}]
        set order   [concat [scan_serpentine [lrange $members 0 [expr {$middle - 1}]] up] \
                            [scan_serpentine [lrange $members $middle end] down]]
        lappend chains [list [lmap inst $order { dict get $place $inst }]]
    }
    return $chains
}

# Items {inst x y} in walking order from a point to a last item, each
# step to the nearest one left
proc scan_walk {items x y last} {
    set items [lsearch -all -inline -not -exact $items $last]
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] inst x y
        lappend order $inst
        set items [lreplace $items[set items {}] $best $best]
    }
    lappend order [lindex $last 0]
}

# Item of a run nearest to any item of the next
proc scan_exit {run next} {
    set best ""
    set best_distance -1
    foreach item $run {
        lassign $item inst x y
        foreach other $next {
            set distance [expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $item
                set best_distance $distance
            }
        }
    }
    return $best
}

# Fewest bins of at most capacity that hold the sizes, as lists of sizes
proc scan_pack_sizes {sizes capacity} {
    global scan_pack_values scan_pack_patterns scan_pack_best scan_pack_choice
    set counts [dict create]
    foreach size [lsort -integer -decreasing $sizes] {
        if {$size > $capacity} { error "scan: a clock region of $size flops is longer than a chain of $capacity" }
        dict incr counts $size
    }
    set scan_pack_values [dict keys $counts]
    set states 1
    foreach count [dict values $counts] { set states [expr {$states * ($count + 1)}] }
    if {$states > 100000} { error "scan: $states packings of the clock regions, too many to search" }

    # Every bin content, as a count for each size
    set scan_pack_patterns {{}}
    foreach value $scan_pack_values count [dict values $counts] {
        set grown {}
        foreach pattern $scan_pack_patterns {
            set used 0
            foreach taken $pattern other $scan_pack_values { if {$taken ne ""} { incr used [expr {$taken * $other}] } }
            for {set take 0} {$take <= $count && $used + $take * $value <= $capacity} {incr take} {
                lappend grown [concat $pattern $take]
            }
        }
        set scan_pack_patterns $grown
    }
    set scan_pack_patterns [lrange $scan_pack_patterns 1 end]
    array unset scan_pack_best
    array unset scan_pack_choice
    set bins [scan_pack_count [dict values $counts]]

    # Bins of the best packing
    set result {}
    set state [dict values $counts]
    while {[tcl::mathop::+ {*}$state] > 0} {
        set pattern $scan_pack_choice([join $state ,])
        set bin {}
        foreach take $pattern value $scan_pack_values { for {set i 0} {$i < $take} {incr i} { lappend bin $value } }
        lappend result $bin
        set state [lmap have $state take $pattern { expr {$have - $take} }]
    }
    return $result
}

# Fewest bins for the counts left, each bin holding one of the largest
proc scan_pack_count {state} {
    global scan_pack_patterns scan_pack_best scan_pack_choice
    set key [join $state ,]
    if {[info exists scan_pack_best($key)]} { return $scan_pack_best($key) }
    set first [lsearch -not -exact $state 0]
    if {$first < 0} { return 0 }
    set best -1
    foreach pattern $scan_pack_patterns {
        if {[lindex $pattern $first] == 0} continue
        set rest [lmap have $state take $pattern { expr {$have - $take} }]
        if {[lsearch -glob $rest -*] >= 0} continue
        set bins [expr {1 + [scan_pack_count $rest]}]
        if {$best < 0 || $bins < $best} {
            set best $bins
            set scan_pack_choice($key) $pattern
        }
    }
    set scan_pack_best($key) $best
}

proc scan_mean {items index} {
    set sum 0
    foreach item $items { incr sum [lindex $item $index] }
    expr {$sum / [llength $items]}
}

# Splits {inst x y} items into those of the band and those above it
proc scan_band_split {items} {
    global scan_band_top
    set band  {}
    set above {}
    foreach item $items {
        if {[lindex $item 2] < $scan_band_top} { lappend band $item } else { lappend above $item }
    }
    list $band $above
}

# Chains of the core_clk and apb_clk flops by region, each a list of runs
# of {inst x y}: ungated flops of the band, the regions, ungated flops
# above the band
proc scan_region_chains {flops count regions} {
    set ungated {}
    set runs [dict create]
    foreach item $flops {
        set region [dict get $regions [lindex $item 0]]
        if {$region eq "core_clk"} { lappend ungated $item } else { dict lappend runs $region $item }
    }

    # Chain lengths, equal to within one flop, the longer ones first
    set total  [llength $flops]
    set length [expr {$total / $count}]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend lengths [expr {$length + ($chain < $total % $count)}]
    }

    # Fewest groups of whole regions that each fit a chain
    set free {}
    dict for {region items} $runs {
        lappend free [list $region [llength $items] [scan_mean $items 1] [scan_mean $items 2]]
    }
    set bins [scan_pack_sizes [lmap entry $free { lindex $entry 1 }] $length]
    if {[llength $bins] > $count} { error "scan: the clock regions need [llength $bins] chains of $length flops" }
    if {[tcl::mathop::+ 0 {*}[lrange $lengths [llength $bins] end]] > [llength $ungated]} {
        error "scan: [llength $ungated] ungated flops cannot fill the chains without a region"
    }

    # Each group, from the south, opens with the southernmost free region of
    # its largest size and takes for each other place the free region of
    # that size nearest to its centre
    set groups {}
    foreach bin $bins {
        set members {}
        foreach size $bin {
            set best ""
            set best_distance -1
            foreach entry $free {
                lassign $entry region region_size x y
                if {$region_size != $size} continue
                if {![llength $members]} {
                    set distance $y
                } else {
                    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                }
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $entry
                    set best_distance $distance
                }
            }
            lappend members $best
            set free [lsearch -all -inline -not -exact $free $best]
            set centre_x [scan_mean $members 2]
            set centre_y [scan_mean $members 3]
        }
        set members [lsort -integer -index 3 $members]
        lappend groups [list [lmap entry $members { lindex $entry 0 }] [tcl::mathop::+ {*}$bin] $centre_x $centre_y]
    }

    # The larger groups take the longer chains
    set sized    {}
    set northern {}
    set group 0
    foreach entry $groups {
        lappend sized    [list $group [lindex $entry 1]]
        lappend northern [list $group [lindex $entry 3]]
        incr group
    }
    set slot 0
    foreach entry [lsort -integer -decreasing -index 1 $sized] {
        lassign $entry group size
        set fill($group) [expr {[lindex $lengths $slot] - $size}]
        incr slot
    }

    # Ungated flops nearest to each group's centre, the northern groups
    # first, and the rest west to east to the chains without a group
    set taken [dict create]
    foreach entry [lsort -integer -decreasing -index 1 $northern] {
        set group [lindex $entry 0]
        lassign [lindex $groups $group] names size centre_x centre_y
        set nearest {}
        foreach item $ungated {
            if {[dict exists $taken [lindex $item 0]]} continue
            lappend nearest [list [expr {abs([lindex $item 1] - $centre_x) + abs([lindex $item 2] - $centre_y)}] $item]
        }
        set own($group) {}
        foreach pair [lrange [lsort -integer -index 0 $nearest] 0 [expr {$fill($group) - 1}]] {
            lappend own($group) [lindex $pair 1]
            dict set taken [lindex $pair 1 0] 1
        }
    }
    set rest {}
    foreach item $ungated {
        if {![dict exists $taken [lindex $item 0]]} { lappend rest $item }
    }
    set rest [lsort -integer -index 1 $rest]

    set chains {}
    set group 0
    foreach entry $groups {
        lassign [scan_band_split $own($group)] band above
        set chain [list $band]
        foreach region [lindex $entry 0] { lappend chain [dict get $runs $region] }
        lappend chains [concat $chain [list $above]]
        incr group
    }
    set first 0
    foreach chain_length [lrange $lengths [llength $groups] end] {
        lappend chains [scan_band_split [lrange $rest $first [expr {$first + $chain_length - 1}]]]
        incr first $chain_length
    }
    puts "scan: [llength $ungated] ungated flops and [dict size $runs] other regions on $count chains,\
          [llength $groups] of them with regions"
    return $chains
}

# Order of drawn chains {kind runs}, by the mean x of their flops
proc scan_west_first {a b} {
    expr {[scan_mean [concat {*}[lindex $a 1]] 1] - [scan_mean [concat {*}[lindex $b 1]] 1]}
}

proc stitch_scan_chains {chain_file} {
    global scan_chain_count scan_input_buffer scan_end_clearance scan_band_top core_margin band_height
    global scan_lockup_cell scan_lockup_pattern scan_sync_pattern scan_enable_pattern link_registers
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Flops by place, clock, region and edge
    set flops   {}
    set clocks  [dict create]
    set regions [dict create]
    set falling [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^SDF[HL]} $master]} continue
        lassign [scan_centre $inst] x y
        lappend flops [list $inst $x $y]
        dict set clocks  $inst [scan_clock_source $inst]
        dict set regions $inst [scan_clock_region $inst]
        if {[string match SDFL* $master]} { dict lappend falling [dict get $regions $inst] [list $inst $x $y] }
    }
    if {[dict size $falling] > $scan_chain_count} {
        error "scan: falling-edge flops in [dict size $falling] regions, more than the $scan_chain_count chains"
    }
    set total [llength $flops]
    if {$total < $scan_chain_count} { error "scan: $total flops for $scan_chain_count chains" }
    set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
    if {$lockup_master eq "NULL"} { error "scan: lockup latch $scan_lockup_cell is not in the libraries" }

    # Chain ends, taken out before the chains are drawn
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

    # Falling-edge runs, each with the free rising-edge flop of its own
    # region nearest to it
    set followers [dict create]
    foreach item $flops {
        set inst [lindex $item 0]
        if {[string match SDFL* [[$inst getMaster] getName]] || [dict get $clocks $inst] ne "core_clk"} continue
        set allowed 1
        foreach pattern [concat $scan_sync_pattern $scan_enable_pattern $link_registers] {
            if {[string match $pattern [$inst getName]]} { set allowed 0 }
        }
        if {$allowed} { dict lappend followers [dict get $regions $inst] $item }
    }
    set falling_runs {}
    dict for {region items} $falling {
        set x [scan_mean $items 1]
        set y [scan_mean $items 2]
        set best ""
        set best_distance -1
        foreach item [expr {[dict exists $followers $region] ? [dict get $followers $region] : {}}] {
            lassign $item inst fx fy
            if {[dict exists $taken $inst]} continue
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $item
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "scan: no free rising-edge flop of $region to follow its falling-edge flops" }
        dict set taken [lindex $best 0] 1
        lappend falling_runs [list $y $items $best]
    }

    # rx_clk chains in proportion to their flops, the rest by region
    set rx_flops   {}
    set core_flops {}
    foreach item $flops {
        set inst [lindex $item 0]
        if {[dict exists $taken $inst] || [string match SDFL* [[$inst getMaster] getName]]} continue
        if {[dict get $clocks $inst] eq "rx_clk"} { lappend rx_flops $item } else { lappend core_flops $item }
    }
    set rx_chains [expr {round(double($scan_chain_count) * [llength $rx_flops] / ($total - [dict size $taken]))}]
    if {[llength $rx_flops] && $rx_chains == 0} { set rx_chains 1 }
    set drawn {}
    foreach runs [scan_strips $rx_flops $rx_chains] { lappend drawn [list strip $runs] }
    foreach runs [scan_region_chains $core_flops [expr {$scan_chain_count - $rx_chains}] $regions] {
        lappend drawn [list region $runs]
    }
    set drawn [lsort -command scan_west_first $drawn]

    # Flop order. Each region run is walked from the flop nearest to where
    # the last one ended, and ends on its flop nearest to the next run or
    # the tail, so that the links between regions, and the trees that reach
    # their lockup latches, stay short.
    set chains {}
    foreach entry $drawn head $heads tail $tails {
        lassign $entry kind runs
        set chain [list $head]
        if {$kind eq "strip"} {
            foreach item [lindex $runs 0] { lappend chain [lindex $item 0] }
        } else {
            set runs [lsearch -all -inline -not -exact $runs {}]
            lassign [scan_centre $head] x y
            lassign [scan_centre $tail] tail_x tail_y
            foreach run $runs next [lrange $runs 1 end] {
                if {![llength $next]} { set next [list [list $tail $tail_x $tail_y]] }
                set last [scan_exit $run $next]
                lappend chain {*}[scan_walk $run $x $y $last]
                lassign $last inst x y
            }
        }
        lappend chains [concat $chain [list $tail]]
    }

    # Each falling-edge run and the flop after it, the longest runs first,
    # ahead of the shortest chain that has none, so that the chains stay
    # near their mean length
    set headed [dict create]
    foreach entry [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
                       [lsort -real -index 0 $falling_runs]] {
        lassign $entry y items bridge
        set best ""
        for {set index 0} {$index < $scan_chain_count} {incr index} {
            if {[dict exists $headed $index]} continue
            if {$best eq "" || [llength [lindex $chains $index]] < [llength [lindex $chains $best]]} { set best $index }
        }
        set index $best
        dict set headed $index 1
        set last [scan_exit $items [list $bridge]]
        lassign [scan_pin_location [$block findBTerm "scan_in\[$index\]"]] x y
        lset chains $index [concat [scan_walk $items $x $y $last] [lindex $bridge 0] [lindex $chains $index]]
    }

    # Every falling-edge flop ahead of the chain's rising-edge flops
    foreach chain $chains {
        set rising ""
        foreach inst $chain {
            if {![string match SDFL* [[$inst getMaster] getName]]} {
                set rising $inst
            } elseif {$rising ne ""} {
                error "scan: falling-edge flop [$inst getName] follows the rising-edge flop [$rising getName]"
            }
        }
    }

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

    # Links, with a lockup latch where the region changes
    set lengths {}
    set crossings {}
    set lockups {}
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
        # Kept from repair, which took out the port buffer of chains whose
        # head stands far from the pin
        $buffer setDoNotTouch 1

        set previous_net $buffered
        set previous ""
        set position 0
        set chain_crossings 0
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {$previous ne "" && [dict get $regions $previous] ne [dict get $regions $inst]} {
                set name  "[string trimright $scan_lockup_pattern *]${index}_$position"
                set latch [odb::dbInst_create $block $lockup_master $name]
                set latch_net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm D]   connect $previous_net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm Q]   connect $latch_net
                lassign [scan_centre $inst] x y
                scan_place_cell $latch $x $y
                set previous_net $latch_net
                lappend lockups [list $index $position $name]
                incr chain_crossings
            }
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
            incr position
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
        puts [format "scan chain %2d: %d flops, %d region changes, first %s, last %s" $index [llength $chain] \
            $chain_crossings $first_name $last_name]
        lappend lengths [llength $chain]
        lappend crossings $chain_crossings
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
    puts [format "scan: %d region changes, %d to %d a chain, each with a lockup latch %s" \
        [llength $lockups] [tcl::mathfunc::min {*}$crossings] [tcl::mathfunc::max {*}$crossings] $scan_lockup_cell]

    # Chain file for the shift simulation
    set out [open $chain_file w]
    puts $out "# scan_chains.txt   scan chains of irlc, written by the placement stage"
    puts $out "# chain index length scan_in scan_out first last"
    puts $out "# flop chain position instance clock region"
    puts $out "# lockup chain position instance, the latch ahead of the flop at that position"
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
            puts $out [format "flop %d %d %s %s %s" $index $position [$inst getName] [dict get $clocks $inst] \
                [dict get $regions $inst]]
            incr position
        }
        incr index
    }
    foreach lockup $lockups {
        puts $out [format "lockup %d %d %s" {*}$lockup]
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
    # net give way. Its rebuffering may take clock inverters (CKINVDC)
    # as well as INV cells.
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
                } elseif {[string match INV* $master] || [string match CKINV* $master]} {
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
