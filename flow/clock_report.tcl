# ----------------------------------------------------------------------
# clock_report.tcl   insertion, skew and lnk_tx window at one corner
# ----------------------------------------------------------------------
# One corner a session, so that the generated tx_clk takes that corner's
# latency alone. Latency of a pin is the midpoint of its early and late
# arrival, with derates, on estimated placement wires.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
read_design_libraries [list $corner] $clock_vts
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_design_wires
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

proc arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} { return "" }
    sta::time_sta_ui [$path arrival]
}

# Register and SRAM clock pins below a net, through clock buffers and gates
proc sinks_below {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [$inst getMaster]
        set name   [$master getName]
        if {[regexp {^(BUF|HB)} $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { set sinks [concat $sinks [sinks_below [$out getNet]]] }
            }
        } elseif {[string match ICG* $name]} {
            if {[[$term getMTerm] getName] eq "CLK"} {
                set sinks [concat $sinks [sinks_below [[$inst findITerm GCLK] getNet]]]
            }
        } elseif {[$master isBlock] || [regexp {^(SDF|DFF)} $name]} {
            lappend sinks [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$term getMTerm] getName]"]]
        }
    }
    return $sinks
}

proc driven_net {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
}

proc latency {pin} {
    set early [arrival $pin min]
    set late  [arrival $pin max]
    if {$early eq "" || $late eq ""} { error "clock report: no clock arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2.0}
}

proc summary {label pins} {
    set values [lmap pin $pins { latency $pin }]
    set count  [llength $values]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $label $count $mean $low $high [expr {$high - $low}]
}

set rows {}

# ----------------------------------------------------------------------
# core_clk over all flops and SRAM clock pins, and by region
# ----------------------------------------------------------------------

set core_pins [sinks_below [$block findNet core_clk]]
lappend rows [summary core_clk $core_pins]

set by_region [dict create]
foreach pin $core_pins {
    set name [get_full_name $pin]
    set region ungated
    if {[regexp {^g_ch\[(\d+)\]\.u_(ob_slice|ib_slice|tx_lane|rx_lane)\.} $name -> c unit]} {
        set region "$unit $c"
    }
    dict lappend by_region $region $pin
}

# ----------------------------------------------------------------------
# rx_clk at the capture registers
# ----------------------------------------------------------------------

set rx_pins [sinks_below [driven_net u_rx_clk_mux.u_ao]]
set capture_pins [lmap pin $rx_pins { expr {[string match *capture* [get_full_name $pin]] ? $pin : [continue]} }]
lappend rows [summary rx_clk $rx_pins]
lappend rows [summary rx_capture $capture_pins]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set file [open $report_dir/4_cts.clock_$corner.rpt w]
puts $file "corner $corner, latency as the midpoint of early and late arrival (ps)"
puts $file [format "%-20s %6s %8s %8s %8s %8s" Sinks Count Mean Least Most Spread]
foreach row $rows {
    puts $file [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
puts $file ""
puts $file "core_clk by region"
dict for {region pins} $by_region {
    puts $file [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" {*}[summary $region $pins]]
}

# lnk_tx window, from the checks against tx_clk: the latest change after
# a tx_clk rise is 340 ps less the setup slack less 20 ps of uncertainty,
# and the earliest is the hold slack plus 200 ps plus 8 ps of uncertainty
set setup [get_property [lindex [find_timing_paths -path_delay max -to [get_ports {lnk_tx_data* lnk_tx_sb*}]] 0] slack]
set hold  [get_property [lindex [find_timing_paths -path_delay min -to [get_ports {lnk_tx_data* lnk_tx_sb*}]] 0] slack]
puts $file ""
puts $file [format "lnk_tx setup WNS %.1f ps, hold WNS %.1f ps, data changes %.1f to %.1f ps after tx_clk rises" \
    $setup $hold [expr {$hold + 208.0}] [expr {320.0 - $setup}]]

puts $file ""
foreach clock [all_clocks] {
    set paths [find_timing_paths -path_delay max -to $clock -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} { puts $file [format "setup WNS to %s %.1f ps" [get_name $clock] [get_property [lindex $paths 0] slack]] }
    set paths [find_timing_paths -path_delay min -to $clock -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} { puts $file [format "hold WNS to %s %.1f ps" [get_name $clock] [get_property [lindex $paths 0] slack]] }
}
close $file

foreach row $rows {
    puts [format "clock report %s: %s insertion mean %.1f ps, %.1f to %.1f ps, spread %.1f ps over %d pins" \
        $corner [lindex $row 0] [lindex $row 2] [lindex $row 3] [lindex $row 4] [lindex $row 5] [lindex $row 1]]
}
puts [format "clock report %s: lnk_tx setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
puts "clock report $corner: $report_dir/4_cts.clock_$corner.rpt"
