# ----------------------------------------------------------------------
# region_report.tcl   spread of each clock region's flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set database  $build_dir/$stage.odb
if {![file exists $database]} { error "region report: no database $database" }
read_db $database

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core_y0 $core_margin
set stripe0 [expr {$core_y0 + $band_height}]

# West edge of the transmit and receive lanes, east of the inbound SRAMs
set east_x [expr {$core_margin + $west_strip + 2 * (2 * $macro_width + $slice_channel) + $pair_gap}]

# ----------------------------------------------------------------------
# Flops by region
# ----------------------------------------------------------------------
# A region is one slice or lane of one channel. Its spread counts the
# flops behind the region's own gate, traced up through the tree's
# buffers: the slice's or lane's own and the monitor's counts of the
# channel, but not the receive lane's rx_clk flops or the inbound
# slice's free-running counters. "Flops" counts those that the flat
# netlist names in the slice or lane.

proc clock_source {inst} {
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $driver }
        foreach other [$driver getITerms] {
            if {[$other isInputSignal]} { set term $other }
        }
    }
    return ""
}

set regions {}
set hierarchy_count {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_ch\[(\d+)\]\.(u_ob_slice|u_ib_slice|u_tx_lane|u_rx_lane)\.} $name -> channel unit]} {
        dict incr hierarchy_count "$unit $channel"
    }
    set source [clock_source $inst]
    if {$source eq "" || ![string match ICG* [[$source getMaster] getName]]} continue
    set gate [string map {\\ {}} [$source getName]]
    if {![regexp {^g_ch\[(\d+)\]\.u_cg_(ob|ib|tx|rx)\.} $gate -> channel unit] &&
        ![regexp {^g_ch_(\d+)__u_cg_(ob|ib|tx|rx)_u_icg_copy_} $gate -> channel unit]} continue
    set unit u_[dict get {ob ob_slice ib ib_slice tx tx_lane rx rx_lane} $unit]
    set box [$inst getBBox]
    dict lappend regions "$unit $channel" \
        [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[dict size $regions] != 4 * $channels} {
    error "region report: found [dict size $regions] gated regions, planned [expr {4 * $channels}]"
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
# Spread is the 10th to 90th percentile of the gated flops. "Stripe" is the share of flops
# inside the region's own stripe, "half" the share on its own side of
# the lane edge.

set file $build_dir/reports/$stage.regions.rpt
file mkdir [file dirname $file]
set out [open $file w]
set header [format "%-14s %6s %6s  %-15s %-15s %7s %7s %7s %6s" \
    Region Flops Gated "x 10-90 (um)" "y 10-90 (um)" "x span" "y span" Stripe Half]
puts $out "stage $stage, flops of each region and those behind its gate, lengths in um"
puts $out $header

set total_y 0.0
set total_x 0.0
set in_stripe 0
set in_half 0
set flop_count 0
set widest {}
foreach unit {u_ob_slice u_ib_slice u_tx_lane u_rx_lane} {
    for {set c 0} {$c < $channels} {incr c} {
        set points [dict get $regions "$unit $c"]
        set xs [lsort -real [lmap point $points { lindex $point 0 }]]
        set ys [lsort -real [lmap point $points { lindex $point 1 }]]
        set low  [expr {$stripe0 + $c * $stripe_height}]
        set high [expr {$low + $stripe_height}]
        set stripe_count 0
        set half_count 0
        foreach point $points {
            lassign $point x y
            if {$y >= $low && $y < $high} { incr stripe_count }
            if {($x >= $east_x) == ($unit in {u_tx_lane u_rx_lane})} { incr half_count }
        }
        set x_span [expr {[percentile $xs 0.9] - [percentile $xs 0.1]}]
        set y_span [expr {[percentile $ys 0.9] - [percentile $ys 0.1]}]
        set count [llength $points]
        puts $out [format "%-14s %6d %6d  %6.1f to %-5.1f %6.1f to %-5.1f %7.1f %7.1f %6.1f%% %5.1f%%" \
            "[string range $unit 2 end] $c" [dict get $hierarchy_count "$unit $c"] $count [percentile $xs 0.1] [percentile $xs 0.9] \
            [percentile $ys 0.1] [percentile $ys 0.9] $x_span $y_span \
            [expr {100.0 * $stripe_count / $count}] [expr {100.0 * $half_count / $count}]]
        set total_x [expr {$total_x + $x_span}]
        set total_y [expr {$total_y + $y_span}]
        incr in_stripe $stripe_count
        incr in_half $half_count
        incr flop_count $count
        lappend widest [list "[string range $unit 2 end] $c" $y_span]
    }
}
set regions_count [expr {4 * $channels}]
set summary [format "regions %s: mean span x %.1f um, y %.1f um, %.1f%% of %d gated flops in their stripe, %.1f%% on their side" \
    $stage [expr {$total_x / $regions_count}] [expr {$total_y / $regions_count}] \
    [expr {100.0 * $in_stripe / $flop_count}] $flop_count [expr {100.0 * $in_half / $flop_count}]]
set widest [lrange [lsort -real -decreasing -index 1 $widest] 0 3]
puts $out ""
puts $out $summary
puts $out "widest in y: [join [lmap item $widest { format "%s %.1f" {*}$item }] {, }]"
close $out
puts $summary
puts "regions $stage: widest in y [join [lmap item $widest { format "%s %.1f" {*}$item }] {, }]"
puts "region report: $file"
