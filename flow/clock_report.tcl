# ----------------------------------------------------------------------
# clock_report.tcl   clock insertion, skew and gate enables at one corner
# ----------------------------------------------------------------------
# One corner a session, so that the generated tx_clk takes that corner's
# latency alone. Latency of a pin is the midpoint of its early and late
# arrival at its active edge, with derates, less the arrival of the same
# edge at the clock port. The kit's extraction rules hold one corner, so
# both corners of a routed database read the same wires.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
read_design_libraries [list $corner] $clock_vts

# ----------------------------------------------------------------------
# Database and wires
# ----------------------------------------------------------------------

# Placed trees of 4_cts on estimated wires, or a routed database
# (CLOCK_DB) with the route stage's SPEF (CLOCK_SPEF) or its own extraction
set routed [expr {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""}]
if {$routed} {
    set database $::env(CLOCK_DB)
    set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
    set stage    [file rootname [file tail $database]]
} else {
    set database $build_dir/4_cts.odb
    set spef     ""
    set stage    4_cts
}
if {![file exists $database]} { error "clock report: no database $database" }

read_db $database
read_extra_layouts $clock_vts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_design_wires
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

if {!$routed} {
    estimate_parasitics -placement
    set wires "estimated placement wires"
} elseif {$spef ne ""} {
    if {![file exists $spef]} { error "clock report: no SPEF $spef" }
    read_spef $spef
    set wires "SPEF $spef"
} else {
    # An extraction that stops on faults of the layout ends the session
    set spef $report_dir/$stage.$corner.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef  $spef
    set wires "extracted to $spef"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Latency of clock pins
# ----------------------------------------------------------------------

proc arrival {pin edge side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} { return "" }
    sta::time_sta_ui [$path arrival]
}

# The edge at which the cell launches or samples, from the Liberty arcs
# of the pin. SRAM write clocks have setup arcs only.
proc active_edge {pin} {
    set port [$pin liberty_port]
    set cell [[$pin instance] liberty_cell]
    if {$port eq "NULL" || $cell eq "NULL"} { error "clock report: no Liberty view of [get_full_name $pin]" }
    set key "[$cell name]/[$port name]"
    if {![info exists ::active_edges($key)]} {
        set edges {}
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            if {$from eq "NULL" || [$from name] ne [$port name]} continue
            if {[$arc_set role] ni {{Reg Clk to Q} setup}} continue
            foreach arc [$arc_set timing_arcs] { lappend edges [$arc from_edge_name] }
        }
        set edges [lsort -unique $edges]
        if {[llength $edges] != 1} { error "clock report: no single active edge at $key ($edges)" }
        set ::active_edges($key) $edges
    }
    return $::active_edges($key)
}

proc timer_pin {inst pin_name} {
    set pin [sta::find_pin [string map {\\ {}} "[$inst getName]/$pin_name"]]
    if {$pin eq "NULL" || $pin eq ""} { error "clock report: no pin [$inst getName]/$pin_name" }
    return $pin
}

# Clock gates by instance path. A port gate clocks one SRAM port from its
# region's tree, so its pins stay in the region of the regional gate above.
proc gate_kind {name} {
    if {[regexp {^g_ch\[\d+\]\.u_cg_(ob|ib|tx|rx)\.u_icg$} $name] ||
        [regexp {^g_ch_\d+__u_cg_(ob|ib|tx|rx)_u_icg_copy_\d+$} $name]} {
        return regional
    }
    if {[regexp {^g_ch\[\d+\]\.u_(ob|ib)_slice\.u_hold\.u_port_(read|write)\.u_icg$} $name]} {
        return port
    }
    error "clock report: clock gate $name is neither a regional gate nor a port gate"
}

# Register and SRAM clock pins below a net, through clock buffers and
# gates, each with the nearest regional gate above it and whether it is
# an SRAM pin
proc sinks_below {net {gate ungated}} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [$inst getMaster]
        set name   [$master getName]
        if {[regexp {^(BUF|HB)} $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { set sinks [concat $sinks [sinks_below [$out getNet] $gate]] }
            }
        } elseif {[string match ICG* $name]} {
            if {[[$term getMTerm] getName] eq "CLK"} {
                set below [string map {\\ {}} [$inst getName]]
                if {[gate_kind $below] eq "port"} {
                    set ::port_gate_above($below) $gate
                    set below $gate
                }
                set sinks [concat $sinks [sinks_below [[$inst findITerm GCLK] getNet] $below]]
            }
        } elseif {[$master isBlock] || [regexp {^(SDF|DFF)} $name]} {
            lappend sinks [list [timer_pin $inst [[$term getMTerm] getName]] $gate [$master isBlock]]
        }
    }
    return $sinks
}

proc driven_net {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "clock report: no instance $inst_name" }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
}

proc latency {pin source} {
    set edge   [active_edge $pin]
    set root   [sta::find_pin $source]
    set values {}
    foreach side {min max} {
        set at    [arrival $pin $edge $side]
        set start [arrival $root $edge $side]
        if {$at eq "" || $start eq ""} { error "clock report: no $edge arrival from $source at [get_full_name $pin]" }
        lappend values [expr {$at - $start}]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

proc edge_name {pins} {
    set edges [lsort -unique [lmap pin $pins { active_edge $pin }]]
    dict get {rise rise fall fall {fall rise} rise/fall} $edges
}

proc summary {label pins source} {
    if {![llength $pins]} { error "clock report: no clock pins in $label" }
    set values [lmap pin $pins { latency $pin $source }]
    set count  [llength $values]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $label [edge_name $pins] $count $mean $low $high [expr {$high - $low}]
}

proc pins_at_edge {pins edge} {
    lmap pin $pins { expr {[active_edge $pin] eq $edge ? $pin : [continue]} }
}

proc pins_matching {pins pattern} {
    lmap pin $pins { expr {[regexp $pattern [get_full_name $pin]] ? $pin : [continue]} }
}

set rows {}

# ----------------------------------------------------------------------
# core_clk over all flops and SRAM clock pins, and by region
# ----------------------------------------------------------------------

# A region is the set of pins below one regional gate, named by the
# gate's unit and channel. Latches and clock gates are not counted.
set core_sinks [sinks_below [$block findNet core_clk]]
set core_pins  [lmap sink $core_sinks { lindex $sink 0 }]
lappend rows [summary core_clk $core_pins core_clk]

# Rising and falling-edge pins apart
lappend rows [summary core_clk_rising  [pins_at_edge $core_pins rise] core_clk]
lappend rows [summary core_clk_falling [pins_at_edge $core_pins fall] core_clk]

# SRAM clock pins, behind port gates or not
set sram_pins [lmap sink $core_sinks { expr {[lindex $sink 2] ? [lindex $sink 0] : [continue]} }]
lappend rows [summary sram_clock_pins $sram_pins core_clk]

set by_region [dict create]
foreach sink $core_sinks {
    lassign $sink pin gate
    set region $gate
    if {[regexp {^g_ch\[(\d+)\]\.u_cg_(ob|ib|tx|rx)\.u_icg$} $gate -> c unit] ||
        [regexp {^g_ch_(\d+)__u_cg_(ob|ib|tx|rx)_u_icg_copy_\d+$} $gate -> c unit]} {
        set region "[dict get {ob ob_slice ib ib_slice tx tx_lane rx rx_lane} $unit] $c"
    }
    dict lappend by_region $region $pin
}

# ----------------------------------------------------------------------
# rx_clk at the capture registers
# ----------------------------------------------------------------------

set rx_pins [lmap sink [sinks_below [driven_net u_rx_clk_mux.u_ao]] { lindex $sink 0 }]
lappend rows [summary rx_clk $rx_pins rx_clk]
lappend rows [summary rx_capture [pins_matching $rx_pins {capture}] rx_clk]

# ----------------------------------------------------------------------
# lnk_tx output registers
# ----------------------------------------------------------------------

set link_pattern {^(g_ch\[\d+\]\.u_tx_lane\.lnk_word|u_throttle\.u_sideband\.lnk_tx_sb)}
lappend rows [summary lnk_tx_registers [pins_matching $core_pins $link_pattern] core_clk]

# ----------------------------------------------------------------------
# Regional and port gates, latency at the clock pin and enable slack
# ----------------------------------------------------------------------

proc worst_slack {side pin} {
    set paths [find_timing_paths -path_delay $side -to $pin]
    if {![llength $paths]} { error "clock report: no $side check at [get_full_name $pin]" }
    get_property [lindex $paths 0] slack
}

# A port gate that core_clk does not reach has no regional gate above it
set gate_rows {}
set port_rows {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name   [string map {\\ {}} [$inst getName]]
    set enable [timer_pin $inst ENA]
    set timing [list [latency [timer_pin $inst CLK] core_clk] [worst_slack max $enable] [worst_slack min $enable]]
    if {[gate_kind $name] eq "regional"} {
        lappend gate_rows [list $name {*}$timing]
    } elseif {[info exists port_gate_above($name)]} {
        lappend port_rows [list $name $port_gate_above($name) {*}$timing]
    } else {
        error "clock report: port gate $name is not below core_clk"
    }
}
if {![llength $gate_rows]} { error "clock report: no regional gates" }
set gate_rows [lsort -index 0 $gate_rows]
set port_rows [lsort -index 0 $port_rows]

# ----------------------------------------------------------------------
# lnk_tx window
# ----------------------------------------------------------------------

# From the checks against tx_clk: the latest change after a tx_clk rise
# is 340 ps less the setup slack less 20 ps of uncertainty, and the
# earliest is the hold slack plus 200 ps plus 8 ps of uncertainty
set link_ports [get_ports {lnk_tx_data* lnk_tx_sb*}]
set setup [get_property [lindex [find_timing_paths -path_delay max -to $link_ports] 0] slack]
set hold  [get_property [lindex [find_timing_paths -path_delay min -to $link_ports] 0] slack]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report_file $report_dir/$stage.clock_$corner.rpt
set file [open $report_file w]
puts $file "corner   $corner"
puts $file "database $database"
puts $file "wires    $wires"

puts $file ""
puts $file "Insertion in ps, latency as the midpoint of early and late arrival at each pin's active edge"
puts $file [format "%-20s %-9s %6s %8s %8s %8s %8s" Sinks Edge Count Mean Least Most Spread]
foreach row $rows {
    puts $file [format "%-20s %-9s %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
}

puts $file ""
puts $file "core_clk by region"
puts $file [format "%-20s %-9s %6s %8s %8s %8s %8s" Region Edge Count Mean Least Most Spread]
foreach region [lsort -dictionary [dict keys $by_region]] {
    puts $file [format "%-20s %-9s %6d %8.1f %8.1f %8.1f %8.1f" {*}[summary $region [dict get $by_region $region] core_clk]]
}

puts $file ""
puts $file "Regional gates, latency at CLK and setup and hold slack at ENA in ps"
puts $file [format "%-28s %8s %8s %8s" Gate Latency Setup Hold]
foreach row $gate_rows {
    puts $file [format "%-28s %8.1f %8.1f %8.1f" {*}$row]
}

# The regional gate above may be one of its copies by place
puts $file ""
puts $file "Port gates, regional gate above, latency at CLK and setup and hold slack at ENA in ps"
puts $file [format "%-46s %-30s %8s %8s %8s" Gate Above Latency Setup Hold]
foreach row $port_rows {
    puts $file [format "%-46s %-30s %8.1f %8.1f %8.1f" {*}$row]
}
if {![llength $port_rows]} { puts $file "none" }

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

puts $file ""
puts $file "end of report"
close $file

foreach row $rows {
    lassign $row label edge count mean low high spread
    puts [format "clock report %s: %s insertion mean %.1f ps, %.1f to %.1f ps, spread %.1f ps over %d pins at %s" \
        $corner $label $mean $low $high $spread $count $edge]
}
set worst_setup [lindex [lsort -real -index 2 $gate_rows] 0]
set worst_hold  [lindex [lsort -real -index 3 $gate_rows] 0]
puts [format "clock report %s: %d gates, least enable setup slack %.1f ps at %s, hold %.1f ps at %s" \
    $corner [llength $gate_rows] [lindex $worst_setup 2] [lindex $worst_setup 0] \
    [lindex $worst_hold 3] [lindex $worst_hold 0]]
if {[llength $port_rows]} {
    set worst_setup [lindex [lsort -real -index 3 $port_rows] 0]
    set worst_hold  [lindex [lsort -real -index 4 $port_rows] 0]
    puts [format "clock report %s: %d port gates, least enable setup slack %.1f ps at %s, hold %.1f ps at %s" \
        $corner [llength $port_rows] [lindex $worst_setup 3] [lindex $worst_setup 0] \
        [lindex $worst_hold 4] [lindex $worst_hold 0]]
} else {
    puts "clock report $corner: no port gates"
}
puts [format "clock report %s: lnk_tx setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
puts "clock report $corner: $report_file"
