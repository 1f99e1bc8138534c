# ----------------------------------------------------------------------
# regions.tcl   placement bounds of the channel regions
# ----------------------------------------------------------------------

proc region_of_name {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_ch\[(\d+)\]\.(u_ob_slice|u_ib_slice|u_tx_lane|u_rx_lane)\.} $name -> channel unit]} {
        return "$unit $channel"
    }
    return ""
}

# A flop belongs to the region of the gate that clocks it, through any
# buffers, else to the slice or lane that its name places it in
proc region_of_flop {inst} {
    set term [$inst findITerm CLK]
    while {$term ne "NULL"} {
        set net [$term getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [string map {\\ {}} [$driver getName]]
            if {[regexp {^g_ch\[(\d+)\]\.u_cg_(ob|ib|tx|rx)\.} $gate -> channel unit]} {
                return "u_[dict get {ob ob_slice ib ib_slice tx tx_lane rx rx_lane} $unit] $channel"
            }
            break
        }
        if {![regexp {^(BUF|HB)} $master]} break
        set term [$driver findITerm A]
    }
    region_of_name [$inst getName]
}

proc is_boundary_cell {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Labels merge to one region, or to * where two regions meet
proc merge_label {a b} {
    if {$a eq "" || $a eq $b} { return $b }
    if {$b eq ""} { return $a }
    return *
}

# ----------------------------------------------------------------------
# Members of each region
# ----------------------------------------------------------------------
# A region holds the flops behind its gate, which include the monitor's
# counts of its channel, the other flops of its slice or lane, and every
# cell of logic that only its own flops feed or load. Cells between two
# regions (the crossbars, shared status) stay free, and so does the
# control logic of the band. Band flops, ports and clock pins carry no
# label.

proc region_members {} {
    set block [ord::get_db_block]
    array set label {}
    array set forward {}
    array set backward {}
    set logic {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set label($inst) [region_of_name [$inst getName]]
        } elseif {[is_boundary_cell $inst]} {
            set label($inst) [region_of_flop $inst]
        } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] eq "CORE"} {
            set forward($inst)  ""
            set backward($inst) ""
            lappend logic $inst
        }
    }

    # Fan-out cones, from each flop's outputs
    set work {}
    foreach {inst name} [array get label] {
        if {$name eq ""} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach sink [$net getITerms] {
                set cell [$sink getInst]
                if {![info exists forward($cell)] || ![$sink isInputSignal]} continue
                set merged [merge_label $forward($cell) $name]
                if {$merged ne $forward($cell)} {
                    set forward($cell) $merged
                    lappend work $cell
                }
            }
        }
    }
    while {[llength $work]} {
        set next {}
        foreach cell $work {
            set name $forward($cell)
            foreach term [$cell getITerms] {
                if {![$term isOutputSignal]} continue
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach sink [$net getITerms] {
                    set other [$sink getInst]
                    if {![info exists forward($other)] || ![$sink isInputSignal]} continue
                    set merged [merge_label $forward($other) $name]
                    if {$merged ne $forward($other)} {
                        set forward($other) $merged
                        lappend next $other
                    }
                }
            }
        }
        set work $next
    }

    # Fan-in cones, from each flop's data inputs
    set work {}
    foreach {inst name} [array get label] {
        if {$name eq ""} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach source [$net getITerms] {
                set cell [$source getInst]
                if {![info exists backward($cell)] || ![$source isOutputSignal]} continue
                set merged [merge_label $backward($cell) $name]
                if {$merged ne $backward($cell)} {
                    set backward($cell) $merged
                    lappend work $cell
                }
            }
        }
    }
    while {[llength $work]} {
        set next {}
        foreach cell $work {
            set name $backward($cell)
            foreach term [$cell getITerms] {
                if {![$term isInputSignal]} continue
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach source [$net getITerms] {
                    set other [$source getInst]
                    if {![info exists backward($other)] || ![$source isOutputSignal]} continue
                    set merged [merge_label $backward($other) $name]
                    if {$merged ne $backward($other)} {
                        set backward($other) $merged
                        lappend next $other
                    }
                }
            }
        }
        set work $next
    }

    # Flops, then logic that meets no other region
    set members {}
    foreach {inst name} [array get label] {
        if {$name ne "" && ![[$inst getMaster] isBlock]} { dict lappend members $name $inst }
    }
    set free {}
    foreach cell $logic {
        set name [merge_label $forward($cell) $backward($cell)]
        if {$name eq "" || $name eq "*"} {
            lappend free $cell
        } else {
            dict lappend members $name $cell
        }
    }
    dict set members free $free
    return $members
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / $dbu / $dbu}
}

# ----------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------
# Each outbound slice keeps to the west strip and the channel of its SRAM
# pair, where its fabric pins and SRAMs are, and each inbound slice to
# the channel of its pair. The lanes of a channel keep to the east side,
# the transmit lane west of the receive lane, in widths by their cell
# area. Each box is as tall as its cells need at region_density, centred
# on its stripe. The bands left at the stripe edges stay free for the
# crossbars and the control logic, whose trees of gates then spread over
# the width of the core, and so do their buses. The receive lanes keep
# pin_margin from the link column, for the port cells of the link pins.

proc add_region {name x0 y0 x1 y1 insts} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    llength $insts
}

proc bound_regions {} {
    global channels core_margin band_height stripe_height west_strip macro_width slice_channel pair_gap
    global core_width link_column halo_x region_density pin_margin
    set members [region_members]
    set link_cells [link_port_cells]

    set pair_width [expr {2 * $macro_width + $slice_channel}]
    set ob_x   [expr {$core_margin + $west_strip + $macro_width}]
    set ib_x   [expr {$ob_x + $pair_width + $pair_gap}]
    set east_x [expr {$ib_x - $macro_width + $pair_width}]
    set lane_x [expr {$core_margin + $core_width - $link_column - $pin_margin}]

    # Usable widths lie between the keep-outs of the SRAMs
    set slice_width [expr {$slice_channel - 2 * $halo_x}]
    set strip_width [expr {$west_strip - $halo_x}]
    set lane_width  [expr {$lane_x - $east_x - $halo_x}]

    set bounded 0
    set tallest 0.0
    for {set c 0} {$c < $channels} {incr c} {
        set middle [expr {$core_margin + $band_height + ($c + 0.5) * $stripe_height}]

        # Cells already in the link column stay there, and the link pins'
        # port cells free
        foreach unit {ob_slice ib_slice tx_lane rx_lane} {
            set insts {}
            foreach inst [dict get $members "u_$unit $c"] {
                if {[$inst getGroup] eq "NULL" && ![dict exists $link_cells $inst]} { lappend insts $inst }
            }
            dict set unit_insts $unit $insts
            dict set unit_area $unit [cell_area $insts]
        }

        set lane_area [expr {[dict get $unit_area tx_lane] + [dict get $unit_area rx_lane]}]
        set rx_x [expr {$lane_x - $lane_width * [dict get $unit_area rx_lane] / $lane_area}]

        set boxes {}
        lappend boxes ob_slice ob $core_margin [expr {$ob_x + $slice_channel}] [expr {$strip_width + $slice_width}] \
            [dict get $unit_area ob_slice]
        lappend boxes ib_slice ib $ib_x [expr {$ib_x + $slice_channel}] $slice_width \
            [dict get $unit_area ib_slice]
        lappend boxes tx_lane tx $east_x $rx_x $lane_width $lane_area
        lappend boxes rx_lane rx $rx_x $lane_x $lane_width $lane_area
        foreach {unit name x0 x1 width area} $boxes {
            set height [expr {min($stripe_height, $area / $width / $region_density)}]
            set tallest [expr {max($tallest, $height)}]
            incr bounded [add_region region_${name}_$c $x0 [expr {$middle - $height / 2}] \
                $x1 [expr {$middle + $height / 2}] [dict get $unit_insts $unit]]
        }
    }
    set free [dict get $members free]
    puts [format "regions: %d cells bound to %d regions, tallest box %.1f um, %d cells of logic free (%.1f um2)" \
        $bounded [expr {4 * $channels}] $tallest [llength $free] [cell_area $free]]
}

# The port buffers of the link pins, and the cells that drive the lnk_tx
# buffers, stay free, between their registers and pins
proc link_port_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach port [$block getBTerms] {
        if {![string match lnk_* [$port getName]]} continue
        foreach term [[$port getNet] getITerms] {
            set cell [$term getInst]
            if {[is_boundary_cell $cell]} continue
            dict set cells $cell 1
            if {[$term isInputSignal]} continue
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                foreach source [[$input getNet] getITerms] {
                    if {[$source isOutputSignal] && ![is_boundary_cell [$source getInst]]} {
                        dict set cells [$source getInst] 1
                    }
                }
            }
        }
    }
    return $cells
}

# The bounds guide global placement alone. Repair and legalization then
# place new buffers beside their nets and move no cell back into a box.
proc release_regions {} {
    set block [ord::get_db_block]
    set released 0
    foreach region [$block getRegions] {
        if {![string match region_* [$region getName]]} continue
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        incr released
    }
    puts "regions: $released bounds released after global placement"
}
