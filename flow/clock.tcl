# ----------------------------------------------------------------------
# clock.tcl   designed clock trunks and trees of irlc
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_design_libraries {slow fast} $clock_vts
read_db $build_dir/3_place.odb
read_extra_layouts $clock_vts
read_sdc $::env(FLOW_SDC)
set_design_wires
set_dont_use $dont_use_cells

# Clock wires are estimated on M5, where the trunk runs
set_wire_rc -clock -layer M5

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]

proc stripe_y {c} {
    global core_y0 band_height stripe_height
    expr {$core_y0 + $band_height + $c * $stripe_height}
}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "clock: no cell $name" }
    return $master
}

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc inst_xy {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "clock: [$inst getName] has no output"
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return $term }
    }
    error "clock: [$inst getName] has no input"
}

# A buffer at (x, y) fed from net, driving a new clock net named after it,
# with _net added since a netlist keeps cells and nets in one namespace
proc add_buffer {name master x y net} {
    global block
    set inst [odb::dbInst_create $block [find_master $master] $name]
    place_at $inst $x $y
    [input_term $inst] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [output_term $inst] connect $out
    return $out
}

proc is_clock_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc move_term {term net} {
    $term disconnect
    $term connect $net
}

# Binary tree along y at x, whose last nodes each feed two stripes from
# the boundary between them
proc grow_tree {tree x low high net} {
    global clock_buffer
    set y   [expr {([stripe_y $low] + [stripe_y $high]) / 2}]
    set out [add_buffer ${tree}_${low}_${high} $clock_buffer $x $y $net]
    if {$high - $low <= 2} {
        set taps {}
        for {set c $low} {$c < $high} {incr c} { lappend taps $c $out }
        return $taps
    }
    set mid [expr {($low + $high) / 2}]
    concat [grow_tree $tree $x $low $mid $out] [grow_tree $tree $x $mid $high $out]
}

# ----------------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------------

# tx_clk passes core_clk through its port buffer, and synthesis may put
# a buffer of its own ahead of it
set core_net [$block findNet core_clk]
set tx_port_buffer [net_driver [[$block findBTerm tx_clk] getNet]]
if {$tx_port_buffer eq "" || ![is_clock_buffer $tx_port_buffer]} { error "clock: tx_clk has no port buffer" }
set tx_feed  [[input_term $tx_port_buffer] getNet]
set gates    {}
set tx_gates {}
set muxes    {}
set forward  {}
set ungated  {}
set sideband {}
foreach term [$core_net getITerms] {
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $tx_port_buffer || ($tx_feed ne $core_net && [[output_term $inst] getNet] eq $tx_feed)} {
        lappend forward $inst
    } elseif {[string match ICG* $master] && [string match *u_cg_tx* [$inst getName]]} {
        lappend tx_gates $inst
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[string match u_throttle.u_sideband.lnk_tx_sb* [$inst getName]]} {
        lappend sideband $term
    } elseif {[string match *clk_mux* [$inst getName]]} {
        lappend muxes $term
    } else {
        lappend ungated $term
    }
}
if {[llength $gates] + [llength $tx_gates] != 4 * $channels} { error "clock: found [expr {[llength $gates] + [llength $tx_gates]}] regional gates, planned [expr {4 * $channels}]" }
if {[llength $tx_gates] != $channels} { error "clock: found [llength $tx_gates] transmit-lane gates, planned $channels" }
if {[llength $sideband] != 8} { error "clock: found [llength $sideband] lnk_tx_sb registers, planned 8" }
if {[llength $forward] != 1} { error "clock: [llength $forward] cells forward core_clk to the tx_clk port buffer, 1 expected" }
puts "clock: [llength $gates] gates, [llength $tx_gates] transmit-lane gates, [llength $ungated] ungated core_clk sinks"

# The enable flop of a gate, and the inverter between them
proc enable_cells {gate} {
    set cells {}
    set term [$gate findITerm ENA]
    while {[llength $cells] < 3} {
        set driver ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        lappend cells $driver
        if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { return $cells }
        set term [input_term $driver]
    }
    error "clock: no enable flop within two cells of [$gate getName]"
}

# ----------------------------------------------------------------------
# core_clk trunk
# ----------------------------------------------------------------------
# A spine of buffers from the south-edge pin to the middle of the stripes,
# then an equal-length binary tree to one tap a stripe at the core's
# centre line, and a second one to the transmit-lane gates on the east.

set trunk_top [expr {([stripe_y 0] + [stripe_y $channels]) / 2}]
set net $core_net
set y   [expr {$core_y0 + 1.0}]
set step 0
while {$y < $trunk_top - $clock_spine_step / 2} {
    set net [add_buffer core_spine_$step $clock_buffer $centre_x $y $net]
    set y [expr {$y + $clock_spine_step}]
    incr step
}
set spine_top $net

set west_taps [grow_tree core_tree $centre_x     0 $channels $spine_top]
set east_taps [grow_tree east_tree $clock_east_x 0 $channels $spine_top]
# A third tree along the outbound slices' column, so that no gate stands
# more than about a sixth of the width from its tap
set slice_taps [grow_tree west_tree $clock_west_x 0 $channels $spine_top]

# The transmit tree runs along the link column. tx_clk leaves its root,
# so every delay that balances the transmit lanes is padded above it.
set tx_taps [grow_tree tx_tree $tx_tree_x 0 $channels $spine_top]
set tx_root [$block findInst tx_tree_0_$channels]

# ----------------------------------------------------------------------
# Regional gates, their copies and ungated leaves
# ----------------------------------------------------------------------
# The placer spreads each region over several stripes, and puts the
# monitor's and counters' per-channel state of every region in the south
# band, beside the logic that reads it. A gate at the region's median
# then drives a tree that reaches across the block. So each region's
# registers are grouped by place, the band's apart from the rest, into
# the fewest groups that keep each register within reach of its group's
# median, with at most clone_size_max in a group. The largest group keeps
# the gate; each other group gets a copy of it (same cell, enable net and
# test pin) at its median. Ungated flops are grouped the same way, on a
# buffer a group. Each gate, copy and ungated buffer takes the nearest of
# the stripe's three taps (the band's, those of stripe 0), so that every
# branch starts one cell below a tap and its tree stays short.

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc stripe_of {y} {
    global channels stripe_height
    set c [expr {int(floor(($y - [stripe_y 0]) / $stripe_height))}]
    expr {min(max($c, 0), $channels - 1)}
}

# Groups of {term x y} by place: k-means on the median from the given
# centres; returns {centre items} for each group that is not empty
proc place_groups {items centres} {
    set k [llength $centres]
    for {set round 0} {$round < 16} {incr round} {
        set groups [lrepeat $k {}]
        foreach item $items {
            lassign $item term x y
            set best 0
            set best_distance 1e18
            for {set g 0} {$g < $k} {incr g} {
                lassign [lindex $centres $g] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $g
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $item]]
        }
        set centres [lmap group $groups centre $centres {
            expr {[llength $group] ? [list [median [lmap item $group { lindex $item 1 }]] \
                                           [median [lmap item $group { lindex $item 2 }]]] : $centre}
        }]
    }
    set result {}
    foreach group $groups centre $centres {
        if {[llength $group]} { lappend result [list $centre $group] }
    }
    return $result
}

# The item farthest from its group's centre, with that distance, over
# all groups or, with largest set, over the largest group
proc farthest_item {groups {largest 0}} {
    set best ""
    set best_distance -1.0
    set size [expr {$largest ? [tcl::mathfunc::max {*}[lmap group $groups { llength [lindex $group 1] }]] : 0}]
    foreach group $groups {
        lassign $group centre items
        if {$largest && [llength $items] < $size} continue
        lassign $centre cx cy
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
            if {$distance > $best_distance} {
                set best $item
                set best_distance $distance
            }
        }
    }
    list $best $best_distance
}

# Registers of one area start as one group at their median. While a
# register lies beyond clone_reach of its group's centre, or a group holds
# more than clone_size_max, the register farthest out (in the largest
# group, for size) seeds one more group, up to clone_groups_max.
proc split_by_place {items} {
    global clone_reach clone_groups_max clone_size_max
    set centres [list [list [median [lmap item $items { lindex $item 1 }]] [median [lmap item $items { lindex $item 2 }]]]]
    while 1 {
        set groups [place_groups $items $centres]
        set largest [tcl::mathfunc::max {*}[lmap group $groups { llength [lindex $group 1] }]]
        lassign [farthest_item $groups] item distance
        if {($distance <= $clone_reach && $largest <= $clone_size_max) || [llength $groups] >= $clone_groups_max} break
        if {$distance <= $clone_reach} { lassign [farthest_item $groups 1] item distance }
        set centres [concat [lmap group $groups { lindex $group 0 }] [list [lrange $item 1 2]]]
    }
    # A group of fewer than clone_size_min joins the nearest larger one
    # within clone_reach. One farther out keeps a copy of its own, since
    # a register or lockup latch far from its group's gate draws that
    # group's tree out to it and makes it the latest branch.
    global clone_size_min
    set small [lmap group $groups { expr {[llength [lindex $group 1]] < $clone_size_min ? $group : [continue]} }]
    set groups [lmap group $groups { expr {[llength [lindex $group 1]] >= $clone_size_min ? $group : [continue]} }]
    if {![llength $groups]} { return [list [list [lindex $small 0 0] [concat {*}[lmap group $small { lindex $group 1 }]]]] }
    set far {}
    foreach group $small {
        lassign [lindex $group 0] sx sy
        set best 0
        set best_distance 1e18
        set g 0
        foreach other $groups {
            lassign [lindex $other 0] cx cy
            set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
            if {$distance < $best_distance} {
                set best $g
                set best_distance $distance
            }
            incr g
        }
        if {$best_distance > $clone_reach} {
            lappend far $group
            continue
        }
        lset groups $best 1 [concat [lindex $groups $best 1] [lindex $group 1]]
    }
    return [concat $groups $far]
}

# A region's registers in the band, from clone_band_min on, and those
# above it are split apart
proc region_groups {items} {
    global core_y0 band_height clone_band_min
    set band {}
    set rest {}
    foreach item $items {
        if {[lindex $item 2] < $core_y0 + $band_height} { lappend band $item } else { lappend rest $item }
    }
    if {[llength $band] < $clone_band_min} {
        set rest [concat $rest $band]
        set band {}
    }
    set groups [split_by_place $rest]
    if {[llength $band]} { set groups [concat $groups [split_by_place $band]] }
    return $groups
}

# Last nets of the scan_en tree, which drive test pins, by the place of
# their buffer
set scan_en_leaves {}
foreach inst [$block getInsts] {
    if {![string match scan_en_buffer_* [$inst getName]]} continue
    set net [[output_term $inst] getNet]
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SE"} {
            lappend scan_en_leaves [list $net {*}[inst_xy $inst]]
            break
        }
    }
}
if {![llength $scan_en_leaves]} { error "clock: no scan_en tree" }

# A test pin moves to the last scan_en net nearest to (x, y). The tree's
# nets are kept from repair, and take the pin all the same.
proc connect_scan_en {term x y} {
    global scan_en_leaves
    set best ""
    set best_distance 1e18
    foreach leaf $scan_en_leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set old [$term getNet]
    if {$old ne "NULL" && $old ne ""} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $kept
    }
    set kept [$best isDoNotTouch]
    $best setDoNotTouch 0
    $term connect $best
    $best setDoNotTouch $kept
}

# A copy of a gate at (x, y), on the gate's enable net, its test pin on
# the nearest scan_en net
proc copy_gate {gate master name x y} {
    global block
    set copy [odb::dbInst_create $block $master $name]
    place_at $copy $x $y
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    connect_scan_en [$copy findITerm SE] $x $y
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$copy findITerm GCLK] connect $out
    return $copy
}

# Tap for a gate or copy at (x, y)
proc tap_at {x y} {
    global east_split west_split east_taps west_taps slice_taps
    set taps [expr {$x > $east_split ? $east_taps : ($x < $west_split ? $slice_taps : $west_taps)}]
    dict get $taps [stripe_of $y]
}

proc clean_name {name} { string map {\\ {} \[ _ \] _ . _} $name }

# An SRAM port gate, which clocks one port of a slice's SRAM pair
proc is_port_gate {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] && [string match *u_port_* [$inst getName]]}
}

# SRAM clock pins behind a port gate's output
proc port_gate_pins {gate} {
    set pins {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} { lappend pins $term }
    }
    if {![llength $pins]} { error "clock: port gate [$gate getName] clocks no SRAM pin" }
    return $pins
}

proc term_xy {term} {
    global dbu
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Centre of the SRAM clock pins that a clock pin of an SRAM, or a port
# gate's clock input, leads to
proc sram_pin_xy {term} {
    set inst [$term getInst]
    if {![is_port_gate $inst]} { return [term_xy $term] }
    set xs {}
    set ys {}
    foreach pin [port_gate_pins $inst] {
        lassign [term_xy $pin] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set gated_nets {}
set macro_pins {}
set gate_copies {}
set east_split [expr {($centre_x + $clock_east_x) / 2}]
set west_split [expr {($centre_x + $clock_west_x) / 2}]
foreach gate $gates {
    $gate swapMaster [find_master $regional_gate_cell]
    set name  [$gate getName]
    set gated [[$gate findITerm GCLK] getNet]

    # SRAM clock pins and the SRAM port gates leave the gated net until
    # the tree below it is built
    set items {}
    set srams {}
    foreach term [$gated getITerms] {
        set sink [$term getInst]
        if {$sink eq $gate || ![$term isInputSignal]} continue
        if {[[$sink getMaster] isBlock] || [is_port_gate $sink]} {
            lappend srams $term
            continue
        }
        lappend items [list $term {*}[inst_xy $sink]]
    }
    set groups [region_groups $items]
    # The largest group keeps the gate and its enable flop
    set groups [lsort -command {apply {{a b} { expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]} }}} $groups]
    set group_nets {}
    set k 0
    foreach group $groups {
        lassign $group centre members
        lassign $centre x y
        if {$k == 0} {
            place_at $gate $x $y
            connect_scan_en [$gate findITerm SE] $x $y
            set offset 1.0
            foreach cell [enable_cells $gate] {
                place_at $cell [expr {$x + $offset}] $y
                set se [$cell findITerm SE]
                if {$se ne "NULL" && $se ne ""} { connect_scan_en $se [expr {$x + $offset}] $y }
                set offset [expr {$offset + 1.0}]
            }
            set net $gated
            move_term [$gate findITerm CLK] [tap_at $x $y]
        } else {
            set copy [copy_gate $gate [$gate getMaster] [clean_name $name]_copy_$k $x $y]
            [$copy findITerm CLK] connect [tap_at $x $y]
            set net [[$copy findITerm GCLK] getNet]
            foreach member $members { move_term [lindex $member 0] $net }
            lappend gate_copies $copy
        }
        lappend gated_nets $net
        lappend group_nets [list $centre $net]
        incr k
    }
    # Each SRAM, or port gate, joins the group whose centre is nearest
    # its clock pins
    foreach term $srams {
        lassign [sram_pin_xy $term] sx sy
        set best ""
        set best_distance 1e18
        foreach entry $group_nets {
            lassign $entry centre net
            lassign $centre cx cy
            set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        lappend macro_pins $term $best
        dict set sram_gate $term $gate
    }
    dict set next_copy [$gate getName] $k
}
foreach {term gated} $macro_pins { $term disconnect }
set port_gate_count 0
foreach {term gated} $macro_pins { if {[is_port_gate [$term getInst]]} { incr port_gate_count } }
if {$port_gate_count != 4 * $channels} { error "clock: found $port_gate_count SRAM port gates, planned [expr {4 * $channels}]" }
puts "clock: [llength $gate_copies] copies of [llength $gates] regional gates, by place within $clone_reach um"
puts "clock: $port_gate_count SRAM port gates held back"

# ----------------------------------------------------------------------
# Transmit lanes and sideband
# ----------------------------------------------------------------------
# Each transmit-lane gate stands beside its tap. Below it a driver and
# six leaf buffers in the link column clock the lane's output registers,
# split by height, and a second buffer takes the rest of the lane to the
# tree builder. The sideband's output registers hang on the lowest tap
# through a buffer in place of a gate.

proc channel_of {inst} {
    if {![regexp {g_ch\\?\[(\d+)\\?\]} [$inst getName] -> c]} { error "clock: no channel in [$inst getName]" }
    return $c
}

proc hang_in_groups {terms count prefix x driver_net} {
    global tx_leaf_buffer
    set sorted [lsort -real -index 1 [lmap term $terms { list $term [lindex [inst_xy [$term getInst]] 1] }]]
    set total [llength $sorted]
    for {set k 0} {$k < $count} {incr k} {
        set group [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        if {![llength $group]} continue
        set y   [median [lmap entry $group { lindex $entry 1 }]]
        set net [add_buffer ${prefix}_$k $tx_leaf_buffer $x $y $driver_net]
        foreach entry $group { move_term [lindex $entry 0] $net }
    }
}

set tx_logic_nets {}
set regional_gate_master [[lindex $gates 0] getMaster]
foreach gate $tx_gates {
    set c     [channel_of $gate]
    set gated [[$gate findITerm GCLK] getNet]
    set y     [expr {[stripe_y $c] + $stripe_height / 2}]
    place_at $gate [expr {$tx_tree_x - 2.0}] $y
    $gate swapMaster [find_master $tx_gate_cell]
    set offset 1.0
    foreach cell [enable_cells $gate] {
        place_at $cell [expr {$tx_tree_x - 2.0 - $offset}] $y
        set offset [expr {$offset + 1.0}]
    }
    move_term [$gate findITerm CLK] [dict get $tx_taps $c]

    set words {}
    set logic {}
    foreach term [$gated getITerms] {
        if {![$term isInputSignal]} continue
        if {[string match *u_tx_lane.lnk_word* [[$term getInst] getName]]} {
            lappend words $term
        } else {
            lappend logic $term
        }
    }
    set word_net [add_buffer tx_word_$c $clock_buffer $tx_word_x $y $gated]
    hang_in_groups $words $tx_word_leaves tx_word_${c} $tx_word_x $word_net
    dict set tx_word_nets $c $word_net

    # The rest of the lane is grouped by place as the regions are, each
    # group on a copy of the lane's gate fed from the core_clk taps
    set k 1
    foreach group [region_groups [lmap term $logic { list $term {*}[inst_xy [$term getInst]] }]] {
        lassign $group centre members
        lassign $centre gx gy
        set copy [copy_gate $gate $regional_gate_master [clean_name [$gate getName]]_copy_$k $gx $gy]
        [$copy findITerm CLK] connect [tap_at $gx $gy]
        set net [[$copy findITerm GCLK] getNet]
        foreach member $members { move_term [lindex $member 0] $net }
        lappend gate_copies $copy
        lappend gated_nets $net
        incr k
    }
}

set sideband_y   [median [lmap term $sideband { lindex [inst_xy [$term getInst]] 1 }]]
set sideband_net [add_buffer tx_sideband $clock_buffer $tx_word_x [expr {($sideband_y + [stripe_y 1]) / 2}] [dict get $tx_taps 0]]
hang_in_groups $sideband 1 tx_sideband_leaf $tx_word_x $sideband_net
puts "clock: transmit tree with $channels lanes of $tx_word_leaves output leaves, sideband on its own buffer"

# Each lnk_tx output and tx_clk itself get the same port buffer, so that
# the outputs change together and the clock's last stage scales with them
set resized 0
set port_buffers {}
foreach port [get_ports {lnk_tx_data* lnk_tx_sb* tx_clk}] {
    set driver [net_driver [[$block findBTerm [get_name $port]] getNet]]
    if {$driver eq "" || ![is_clock_buffer $driver]} { error "clock: [get_name $port] has no port buffer" }
    $driver swapMaster [find_master $link_output_buffer]
    lappend port_buffers $driver
    incr resized
}
puts "clock: $resized lnk_tx and tx_clk port buffers set to $link_output_buffer"

# Every lnk_tx register drives its own inverter of one cell and, through
# it, the port buffer. Any other load, and a scan successor out of reach,
# moves behind a buffer, so that every output sees the same stage. Both
# nets of the stage are cleared so and then kept from repair, which would
# otherwise rebuffer a register's output for its far scan link and put the
# inverter behind the new buffer.
proc bypass_buffer {inst} {
    set input  [[input_term $inst] getNet]
    set output [[output_term $inst] getNet]
    set loads  {}
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    foreach term $loads { move_term $term $input }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Driver of a cell's input, with repair buffers on the way taken out
proc stage_driver {inst} {
    set driver [net_driver [[input_term $inst] getNet]]
    while {$driver ne "" && [is_clock_buffer $driver]} {
        bypass_buffer $driver
        set driver [net_driver [[input_term $inst] getNet]]
    }
    return $driver
}

set isolated 0
set stage_cells {}
set stage_nets {}
foreach port [get_ports {lnk_tx_data* lnk_tx_sb*}] {
    set buffer   [net_driver [[$block findBTerm [get_name $port]] getNet]]
    set inverter [stage_driver $buffer]
    if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} { error "clock: [get_name $port] has no output inverter" }
    set register [stage_driver $inverter]
    if {$register eq "" || ![string match SDF* [[$register getMaster] getName]]} { error "clock: [get_name $port] has no output register" }
    $register swapMaster [find_master $link_output_register]
    $inverter swapMaster [find_master $link_output_inverter]
    lappend stage_cells $register $inverter
    foreach {output kept} [list [[input_term $inverter] getNet] $inverter [[output_term $inverter] getNet] $buffer] {
        lappend stage_nets $output
        set others {}
        foreach term [$output getITerms] {
            if {![$term isInputSignal] || [$term getInst] eq $kept} continue
            if {[[$term getMTerm] getName] eq "SI" && $kept eq $inverter} {
                lassign [inst_xy $register] x0 y0
                lassign [inst_xy [$term getInst]] x1 y1
                if {abs($x1 - $x0) + abs($y1 - $y0) <= $link_scan_reach} continue
            }
            lappend others $term
        }
        if {![llength $others]} continue
        lassign [inst_xy $register] x y
        set inst [odb::dbInst_create $block [find_master $link_load_buffer] link_load_$isolated]
        place_at $inst $x $y
        [input_term $inst] connect $output
        set net [odb::dbNet_create $block link_load_${isolated}_net]
        [output_term $inst] connect $net
        foreach term $others { move_term $term $net }
        incr isolated
    }
}
foreach cell [concat $stage_cells $port_buffers] { $cell setDoNotTouch 1 }
foreach net $stage_nets { $net setDoNotTouch 1 }
puts "clock: lnk_tx registers set to $link_output_register, inverters to $link_output_inverter, $isolated registers' and inverters' other loads buffered"

# Ungated sinks by place, the band's and each stripe's apart, placed
# after the gates and their enable flops
set ungated_areas {}
foreach term $ungated {
    lassign [inst_xy [$term getInst]] x y
    dict lappend ungated_areas [expr {$y < [stripe_y 0] ? "band" : [stripe_of $y]}] [list $term $x $y]
}
set ungated_nets {}
dict for {area items} $ungated_areas {
    set k 0
    foreach group [split_by_place $items] {
        lassign $group centre members
        lassign $centre x y
        set net [add_buffer core_free_${area}_$k $clock_buffer $x $y [tap_at $x $y]]
        foreach member $members { move_term [lindex $member 0] $net }
        dict set ungated_nets ${area}_$k $net
        incr k
    }
}
puts "clock: [dict size $ungated_nets] ungated buffers for [llength $ungated] sinks"

# The APB test mux takes the nearest ungated buffer of the band
set apb_mux [$block findInst u_apb_clk_mux.u_ao]
lassign [inst_xy $apb_mux] mux_x mux_y
set band_net ""
set best_distance 1e18
dict for {area net} $ungated_nets {
    if {![string match band_* $area]} continue
    lassign [inst_xy [net_driver $net]] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$distance < $best_distance} {
        set band_net $net
        set best_distance $distance
    }
}
if {$band_net eq ""} { error "clock: no ungated buffer in the band for the APB test mux" }

# Test muxes take core_clk in the shift mode only: the APB mux from the
# band, the rx_clk mux from the east tree's root beside it, so that no
# tree is balanced against a pin across the block
foreach term $muxes {
    if {[[$term getInst] getName] eq "u_rx_clk_mux.u_ao"} {
        move_term $term [$block findNet east_tree_0_8_net]
    } else {
        move_term $term $band_net
    }
}

# ----------------------------------------------------------------------
# rx_clk spine
# ----------------------------------------------------------------------
# The test mux stands at the rx_clk pin, and a binary tree along the link
# column feeds each stripe two buffers, one for the capture registers in
# the column and one for the rest of the receive lane. The band's rx_clk
# flops join stripe 0.

set rx_mux    [$block findInst u_rx_clk_mux.u_ao]
$rx_mux swapMaster [find_master $rx_mux_cell]
set rx_root   [[output_term $rx_mux] getNet]
set rx_pin_y  [expr {$core_y0 + $core_height / 2 - 0.64}]
place_at $rx_mux [expr {$core_x1 - 2.0}] $rx_pin_y
set rx_sinks  {}
foreach term [$rx_root getITerms] {
    if {[$term isInputSignal]} { lappend rx_sinks $term }
}
set rx_taps [grow_tree rx_tree $rx_spine_x 0 $channels $rx_root]
set rx_nets {}
for {set c 0} {$c < $channels} {incr c} {
    set tap [dict get $rx_taps $c]
    set y   [expr {[stripe_y $c] + $stripe_height / 2}]
    dict set rx_nets capture $c [add_buffer rx_capture_$c $clock_buffer [expr {$core_x1 - $link_column - 0.8}] $y $tap]
    dict set rx_nets lane    $c [add_buffer rx_lane_$c    $clock_buffer $rx_spine_x $y $tap]
}
foreach term $rx_sinks {
    set inst [$term getInst]
    lassign [inst_xy $inst] x y
    set c    [stripe_of $y]
    set kind lane
    if {[string match *capture* [$inst getName]]} { set kind capture }
    move_term $term [dict get $rx_nets $kind $c]
}

# The capture registers of a stripe hang on leaf buffers in the column,
# as the transmit lane's output registers do, for a short insertion
set capture_x [expr {$core_x1 - $link_column - 0.8}]
dict for {c net} [dict get $rx_nets capture] {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend terms $term }
    }
    hang_in_groups $terms $tx_word_leaves rx_capture_${c} $capture_x $net
}

# ----------------------------------------------------------------------
# Trees below the taps and gates
# ----------------------------------------------------------------------

set apb_root [[output_term [$block findInst u_apb_clk_mux.u_ao]] getNet]
set tree_nets [concat [dict values $ungated_nets] $gated_nets [dict values [dict get $rx_nets lane]] \
    [list $apb_root]]
set tree_names [lmap net $tree_nets { $net getName }]

detailed_placement
estimate_parasitics -placement
unset_dont_use $clock_tree_cells
# The tree's nets keep the default rule: the router wrote wide-rule wire
# near pins as tapers with patches, and sign-off's extraction then left
# 276 tree nets with partial parasitics
clock_tree_synthesis -clk_nets $tree_names -buf_list $clock_tree_cells -root_buf $clock_buffer \
    -max_skew $clock_max_skew -no_gate_clones -no_inverters -apply_ndr none

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------
# The SRAM pins take the core clock through the port gates of their
# pair, below the region's gate.

# Each SRAM pair's port gates stand beside the pair's clock pins. They take
# the clock from a copy of their region's gate there, on the stripe's tap
# like every other copy, so that they stand one gate below the tap and
# lead the region's leaves, which lie below the gate's tree, by at least
# their own delay. Each port gate drives one buffer at the two SRAM clock
# pins of its port. The copy is a branch, padded with the others below,
# and pad cells ahead of a port gate then bring its pins to the region's
# mean.
set port_gates {}
set pair_feeds {}
foreach {term gated} $macro_pins {
    set gate [$term getInst]
    if {![is_port_gate $gate]} { error "clock: SRAM clock pin of [$gate getName] outside a port gate" }
    set pair [regsub {\.u_port_(read|write)\.u_icg$} [$gate getName] {}]
    lassign [sram_pin_xy $term] px py
    if {![dict exists $pair_feeds $pair]} {
        set regional [dict get $sram_gate $term]
        set k [dict get $next_copy [$regional getName]]
        dict incr next_copy [$regional getName]
        set copy [copy_gate $regional [$regional getMaster] [clean_name [$regional getName]]_copy_$k $px $py]
        [$copy findITerm CLK] connect [tap_at $px $py]
        lappend gate_copies $copy
        dict set pair_feeds $pair [[$copy findITerm GCLK] getNet]
    }
    $gate swapMaster [find_master $regional_gate_cell]
    place_at $gate $px $py
    $term connect [dict get $pair_feeds $pair]
    connect_scan_en [$gate findITerm SE] $px $py
    set pins [port_gate_pins $gate]
    set net [add_buffer [clean_name [$gate getName]]_clock $macro_clock_buffer $px $py [[$gate findITerm GCLK] getNet]]
    foreach pin $pins { move_term $pin $net }
    lappend port_gates [list $gate $gated $net]
}
puts "clock: [llength $port_gates] SRAM port gates on [dict size $pair_feeds] copies of their regions' gates"

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Branch padding
# ----------------------------------------------------------------------
# Every branch below a tap (a regional gate, a stripe's ungated buffer,
# the band) is measured at SS and padded with delay cells at its input
# until its mean arrival matches the slowest branch.

# Register and SRAM clock pins below a net, through buffers and gates
proc sinks_below {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_buffer $inst]} {
            set sinks [concat $sinks [sinks_below [[output_term $inst] getNet]]]
        } elseif {[string match ICG* $master]} {
            if {[[$term getMTerm] getName] eq "CLK"} {
                set sinks [concat $sinks [sinks_below [[$inst findITerm GCLK] getNet]]]
            }
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

proc term_name {term} {
    string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc pin_arrival {term side {edge rise}} {
    set name [term_name $term]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set path   [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} { error "clock: no clock arrival at $name" }
    sta::time_sta_ui [$path arrival]
}

proc mean_arrival {terms side} {
    set total 0.0
    foreach term $terms { set total [expr {$total + [pin_arrival $term $side]}] }
    expr {$total / [llength $terms]}
}

set branches {}
foreach gate [concat $gates $gate_copies] {
    dict set branches [$gate getName] [$gate findITerm CLK]
}
dict for {c net} $ungated_nets {
    dict set branches ungated_$c [input_term [net_driver $net]]
}

set pad_count 0
proc pad_term {term count {prefix clock_pad}} {
    global pad_count clock_pad_cell
    set net [$term getNet]
    lassign [inst_xy [$term getInst]] x y
    for {set i 0} {$i < $count} {incr i} {
        set net [add_buffer ${prefix}_$pad_count $clock_pad_cell $x $y $net]
        incr pad_count
    }
    move_term $term $net
}

# The first guess of a pad cell's delay is high and counts round down, so
# that no branch overshoots before the delay is measured
set pad_delay 40.0
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
    set means {}
    dict for {name term} $branches {
        dict set means $name [mean_arrival [sinks_below [[output_term [$term getInst]] getNet]] max]
    }
    set word_means {}
    set words {}
    dict for {c net} $tx_word_nets {
        set pins [sinks_below $net]
        dict set word_means $c [mean_arrival $pins max]
        set words [concat $words $pins]
    }
    set word_mean [mean_arrival $words max]

    # The rest of each lane against its output registers. Where the rest
    # of some lane is later, every lane's output registers wait for the
    # latest by the same count of pads, so that the lanes stay alike. That
    # lengthens the unshared part of the lnk_tx window.
    set lag 0.0
    dict for {c net} $tx_logic_nets {
        dict set logic_means $c [mean_arrival [sinks_below $net] max]
        set lag [expr {max($lag, [dict get $logic_means $c] - [dict get $word_means $c])}]
    }
    set word_pads [expr {int($lag / $pad_delay + 0.25)}]
    set word_mean [expr {$word_mean + $word_pads * $pad_delay}]

    set slowest [tcl::mathfunc::max $word_mean {*}[dict values $means]]
    set fastest [tcl::mathfunc::min $word_mean {*}[dict values $means]]
    set slowest_name [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
    if {$round == 1} {
        foreach {name mean} [lrange [lsort -real -stride 2 -index 1 -decreasing $means] 0 19] {
            set term [dict get $branches $name]
            puts [format "clock: unpadded branch %s, %d sinks, mean %.1f ps at SS, root input at %.1f ps" \
                $name [llength [sinks_below [[output_term [$term getInst]] getNet]]] $mean [pin_arrival $term max]]
        }
    }
    puts [format "clock: padding round %d, branch means %.1f to %.1f ps at SS (slowest %s), lnk_tx registers %.1f ps" \
        $round $fastest $slowest $slowest_name $word_mean]
    set added 0
    dict for {name term} $branches {
        set count [expr {int(($slowest - [dict get $means $name]) / $pad_delay + 0.25)}]
        if {$count > 0} {
            pad_term $term $count
            incr added $count
        }
    }

    # The transmit tree's root, shared with tx_clk, to the nearest pad
    set count [expr {int(($slowest - $word_mean) / $pad_delay + 0.5)}]
    if {$count > 0} {
        pad_term [input_term $tx_root] $count
        incr added $count
    }
    dict for {c net} $tx_logic_nets {
        if {$word_pads > 0} {
            pad_term [input_term [net_driver [dict get $tx_word_nets $c]]] $word_pads
            incr added $word_pads
        }
        set lead  [expr {[dict get $word_means $c] + $word_pads * $pad_delay - [dict get $logic_means $c]}]
        set count [expr {int($lead / $pad_delay + 0.25)}]
        if {$count > 0} {
            pad_term [input_term [net_driver $net]] $count
            incr added $count
        }
    }

    # The sideband against the output registers
    set count [expr {int(($word_mean - [mean_arrival [sinks_below $sideband_net] max]) / $pad_delay + 0.25)}]
    if {$count > 0} {
        pad_term [input_term [net_driver $sideband_net]] $count
        incr added $count
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement

    # Delay of one pad cell, from the last one placed
    set last [$block findInst clock_pad_[expr {$pad_count - 1}]]
    set pad_delay [expr {max(5.0, [pin_arrival [output_term $last] max] - [pin_arrival [input_term $last] max])}]
    puts [format "clock: %d pad cells added, %.1f ps each at SS" $added $pad_delay]
}

# ----------------------------------------------------------------------
# Sideband registers against the lane output registers
# ----------------------------------------------------------------------
# Every lnk_tx register launches on the falling edge. Pads of whole cells
# leave the sideband's branch up to half a pad from the lanes' registers,
# so its buffer is sized, with pads added ahead of it while it stays
# early, until the sideband's mean falling arrival lies within
# sideband_tolerance of the lanes' median at SS.

set sideband_tolerance 3.0
set sideband_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set word_pins {}
dict for {c net} $tx_word_nets { set word_pins [concat $word_pins [sinks_below $net]] }
set sideband_buffer [net_driver $sideband_net]

proc sideband_offset {} {
    global word_pins sideband_net
    set median [median [lmap term $word_pins { pin_arrival $term max fall }]]
    expr {$median - [mean_arrival_fall [sinks_below $sideband_net]]}
}

proc mean_arrival_fall {terms} {
    set total 0.0
    foreach term $terms { set total [expr {$total + [pin_arrival $term max fall]}] }
    expr {$total / [llength $terms]}
}

for {set pads 0} {$pads <= 2} {incr pads} {
    set best ""
    foreach cell $sideband_cells {
        $sideband_buffer swapMaster [find_master $cell]
        set offset [sideband_offset]
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} { set best [list $cell $offset] }
    }
    lassign $best cell offset
    $sideband_buffer swapMaster [find_master $cell]
    puts [format "clock: sideband buffer %s with %d pads added, %.1f ps before the lanes' median at SS" $cell $pads $offset]
    if {abs($offset) <= $sideband_tolerance || $offset < 0 || $pads == 2} break
    pad_term [input_term $sideband_buffer] 1 sideband_pad
    detailed_placement
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set offset [sideband_offset]
if {abs($offset) > $sideband_tolerance} {
    puts [format "clock: sideband registers %.1f ps from the lanes' median at SS, beyond %.1f ps" $offset $sideband_tolerance]
}

# ----------------------------------------------------------------------
# SRAM clock pins against their region
# ----------------------------------------------------------------------
# The SRAM pins behind each port gate are padded, ahead of the gate, until
# they meet the mean of the region's registers. Pads there also give the
# gate's enable the time that they add.

for {set round 1} {$round <= 3} {incr round} {
    set added  0
    set offsets {}
    foreach entry $port_gates {
        lassign $entry gate gated net
        set registers {}
        foreach term [sinks_below $gated] {
            if {![[[$term getInst] getMaster] isBlock]} { lappend registers $term }
        }
        set pins {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { lappend pins $term }
        }
        set offset [expr {[mean_arrival $registers max] - [mean_arrival $pins max]}]
        lappend offsets $offset
        if {$round == 1 && $offset < -$pad_delay / 2} {
            puts [format "clock: SRAM pins of %s %.1f ps after their region at SS, before padding" [$gate getName] [expr {-$offset}]]
            continue
        }
        set count [expr {int($offset / $pad_delay + 0.25)}]
        if {$count > 0} {
            pad_term [$gate findITerm CLK] $count
            incr added $count
        }
    }
    puts [format "clock: SRAM round %d, pins %.1f to %.1f ps before their region at SS, %d cells added" \
        $round [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $added]
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Test mux of rx_clk
# ----------------------------------------------------------------------
# In the shift mode the capture registers take core_clk through the rx_clk
# test mux and the rx_clk tree. The mux's core_clk input leaves the east
# tree's root, with pad cells enough that the capture registers then see
# core_clk near the mean arrival of the core_clk registers at SS, so that
# the lnk_rx inputs, timed from that mean, need little hold delay.

set rx_core_term ""
foreach term $muxes {
    if {[[$term getInst] getName] eq "u_rx_clk_mux.u_ao"} { set rx_core_term $term }
}
if {$rx_core_term eq ""} { error "clock: no core_clk input on the rx_clk test mux" }
move_term $rx_core_term [$block findNet east_tree_0_8_net]
detailed_placement
estimate_parasitics -placement

set capture_pins {}
dict for {c net} [dict get $rx_nets capture] { set capture_pins [concat $capture_pins [sinks_below $net]] }
set rx_tree_delay [expr {[mean_arrival $capture_pins max] - [pin_arrival [output_term $rx_mux] max]}]
set rx_feed_term  ""
foreach term [$rx_mux getITerms] {
    if {[$term isInputSignal] && [$term getNet] eq [$block findNet rx_clk]} { set rx_feed_term $term }
}
set mux_delay [expr {$rx_feed_term eq "" ? 50.0 : [pin_arrival [output_term $rx_mux] max] - [pin_arrival $rx_feed_term max]}]
set rx_target [expr {$slowest - $rx_tree_delay - $mux_delay}]
set rx_count  [expr {int(round(($rx_target - [pin_arrival $rx_core_term max]) / $pad_delay))}]
if {$rx_count > 0} { pad_term $rx_core_term $rx_count rx_mux_pad }
puts [format "clock: rx_clk test mux fed from the east root, %d pad cells, tree %.1f ps, mux %.1f ps, aim %.1f ps at SS" \
    [expr {max(0, $rx_count)}] $rx_tree_delay $mux_delay $slowest]

# ----------------------------------------------------------------------
# tx_clk branch
# ----------------------------------------------------------------------
# tx_clk leaves the root of the transmit tree, not inverted, for its
# port buffer beside the pin, and a buffer that synthesis put ahead of it
# is removed. flow/clock_tx.tcl puts the delay chain between them, timing
# one corner a session.

set tx_pin_y [expr {$core_y0 + $core_height / 2 + 0.64}]
$tx_port_buffer setDoNotTouch 0
move_term [input_term $tx_port_buffer] [[output_term $tx_root] getNet]
if {$forward ne $tx_port_buffer} {
    odb::dbInst_destroy $forward
    odb::dbNet_destroy $tx_feed
}
place_at $tx_port_buffer [expr {$core_x1 - 2.0}] $tx_pin_y
$tx_port_buffer setDoNotTouch 1
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing with the built trees
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# This session holds both corners, which mix in the generated tx_clk's
# latency, so the lnk_tx window is balanced above and judged one corner at
# a time by the clock report. Repair leaves those ends alone.
set_false_path -to [get_ports {lnk_tx_data* lnk_tx_sb*}]

# Repairs keep to the data cells' Vt, SLVT being for the trees alone
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 5
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

save_stage 4_cts

source $flow_dir/report.tcl
report_stage 4_cts
