# ----------------------------------------------------------------------
# report.tcl   timing, size and congestion of a stage
# ----------------------------------------------------------------------

proc placed_cell_count {} {
    set count 0
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
        if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
        if {[string match TAPCELL* [$master getName]]} continue
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    list $count $area
}

proc report_stage {stage} {
    global report_dir
    set file $report_dir/$stage.rpt

    # Timing at the slow corner, ideal clocks
    estimate_parasitics -placement
    with_output_to_variable setup_paths {
        report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
    }
    with_output_to_variable hold_paths {
        report_checks -path_delay min -corner fast -group_path_count 5 -format end
    }
    set by_clock {}
    foreach clock [all_clocks] {
        set paths [find_timing_paths -path_delay max -to $clock -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} continue
        lappend by_clock [get_name $clock] [get_property [lindex $paths 0] slack]
    }
    set wns  [sta::worst_slack_cmd max]
    set tns  [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    lassign [placed_cell_count] cells cell_area

    with_output_to_variable area_text { report_design_area }

    set out [open $file w]
    puts $out "stage $stage"
    puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui $wns]]
    puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui $tns]]
    puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold]]
    foreach {clock slack} $by_clock { puts $out [format "setup_wns_to_%s_ps %.1f" $clock $slack] }
    puts $out "placed_cells $cells"
    puts $out [format "cell_area_um2 %.1f" $cell_area]
    puts $out [string trim $area_text]
    puts $out ""
    puts $out $setup_paths
    puts $out $hold_paths
    close $out
    puts "report: $file"
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d placed cells, %.1f um2" \
        $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] $cells $cell_area]
    foreach {clock slack} $by_clock { puts [format "%s: setup WNS to %s %.1f ps" $stage $clock $slack] }
}

# Global route for the overflow alone, after the stage is saved
proc report_congestion {stage} {
    global report_dir
    global_route -allow_congestion -congestion_report_file $report_dir/$stage.congestion.rpt -verbose
    puts "$stage: global route done"
}

# Worst setup and hold slack at each corner, and the total negative slack
proc corner_slack {corner side} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "none" }
    format "%.1f" [get_property [lindex $paths 0] slack]
}

proc report_corners {stage {parasitics estimated}} {
    global report_dir
    set file $report_dir/$stage.corners.rpt
    set out [open $file w]
    puts $out "stage $stage, $parasitics parasitics"
    foreach corner {slow fast} {
        set line [format "%s: %s setup WNS %s ps, hold WNS %s ps" $stage $corner \
            [corner_slack $corner max] [corner_slack $corner min]]
        puts $out $line
        puts $line
    }
    set line [format "%s: setup TNS %.1f ps, hold TNS %.1f ps" $stage \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $out $line
    puts $line
    lassign [placed_cell_count] cells cell_area
    set line [format "%s: %d placed cells, %.1f um2" $stage $cells $cell_area]
    puts $out $line
    puts $line
    puts $out ""
    with_output_to_variable paths {
        report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew} -digits 1
    }
    puts $out $paths
    close $out
}
