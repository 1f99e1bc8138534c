# ----------------------------------------------------------------------
# tx_budget.tcl   lnk_tx window budget at one corner
# ----------------------------------------------------------------------
# S runs from the transmit tree's root to each lnk_tx pin, C from the
# same point to the tx_clk pin, each as the midpoint of early and late
# arrival. One corner a session, since tx_clk mixes the corners of one.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
read_design_libraries [list $corner] $clock_vts
set database [expr {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne "" ? $::env(CLOCK_DB) : "$build_dir/4_cts.odb"}]
read_db $database
read_extra_layouts $clock_vts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_design_wires
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

proc arrival {pin edge side} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set path   [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} { error "tx budget: no arrival at $pin" }
    sta::time_sta_ui [$path arrival]
}

proc midpoint {pin edge} {
    expr {([arrival $pin $edge max] + [arrival $pin $edge min]) / 2.0}
}

# Split point: output of the transmit tree's root, rising for the data
# and falling for tx_clk
set split        tx_tree_0_8/Y
set split_rise   [midpoint $split rise]
set split_fall   [expr {[midpoint $split fall] - 340.0}]
set clock_pin    [expr {[midpoint tx_clk rise] - 340.0}]

set delays {}
set rises  {}
set falls  {}
foreach port [get_ports {lnk_tx_data* lnk_tx_sb*}] {
    set name [get_name $port]
    set rise [expr {[midpoint $name rise] - $split_rise}]
    set fall [expr {[midpoint $name fall] - $split_rise}]
    lappend rises $rise
    lappend falls $fall
    lappend delays [expr {($rise + $fall) / 2.0}]
}
proc mean {values} { expr {[tcl::mathfunc::sum {*}$values] / [llength $values]} }
proc tcl::mathfunc::sum {args} { set total 0.0; foreach value $args { set total [expr {$total + $value}] }; return $total }

set s_mean [mean $delays]
set c_mean [expr {$clock_pin - $split_fall}]
set outputs [get_ports {lnk_tx_data* lnk_tx_sb*}]
set setup [get_property [lindex [find_timing_paths -path_delay max -to $outputs] 0] slack]
set hold  [get_property [lindex [find_timing_paths -path_delay min -to $outputs] 0] slack]

puts [format "tx budget %s: S %.1f ps (%.1f to %.1f), rise %.1f fall %.1f, C %.1f ps, C - S %.1f ps" \
    $corner $s_mean [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [mean $rises] [mean $falls] $c_mean [expr {$c_mean - $s_mean}]]
puts [format "tx budget %s: rise-fall offset at the split %.1f ps, a tenth of C + S %.1f ps" \
    $corner [expr {$split_fall - $split_rise}] [expr {0.1 * ($c_mean + $s_mean)}]]
puts [format "tx budget %s: setup WNS %.1f ps, hold WNS %.1f ps, sum %.1f ps" $corner $setup $hold [expr {$setup + $hold}]]
