# ----------------------------------------------------------------------
# cell_census.tcl   placed cells of a saved stage by kind
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/hold_cells.tcl

read_design_libraries {slow} $clock_vts
read_db $build_dir/$::env(STAGE).odb
read_extra_layouts $clock_vts

# Kinds by the name that each step gives its cells
set kinds {
    tap             {master TAPCELL*}
    port_buffer     {name {input[0-9]* output[0-9]*}}
    scan_enable     {name scan_en_*}
    lockup          {master DLL*}
    gate_copy       {name g_ch_*_u_icg_copy_*}
    clock_tree      {name {clkbuf_* core_* east_tree_* west_tree_* tx_* rx_tree_* rx_capture_* rx_lane_* *_clock
                           clock_pad_* rx_mux_pad_* *_eco_branch_pad* *_eco_buffer* *_eco_pad*}}
    link_stage      {name link_load_*}
    hold            {name {hold* *_eco_hold*}}
    repair          {name {rebuffer* split* load_slew* max_cap* max_length* wire*}}
}

set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    incr total
    set name [string map {\\ {}} [$inst getName]]
    set kind synthesized
    dict for {candidate rule} $kinds {
        lassign $rule field patterns
        set value [expr {$field eq "master" ? [$master getName] : $name}]
        foreach pattern $patterns {
            if {[string match $pattern $value]} { set kind $candidate; break }
        }
        if {$kind ne "synthesized"} break
    }
    dict incr counts $kind
}
dict for {kind count} $counts {
    puts [format "cells %s %-12s %7d" $::env(STAGE) $kind $count]
}
puts [format "cells %s %-12s %7d" $::env(STAGE) total $total]

# Hold delay cells by the checks that they serve
set classes [dict create]
foreach class $hold_classes { dict set classes $class 0 }
set wide 0
foreach inst [hold_cell_list] {
    set ends [cone_ends $inst]
    if {$ends eq "wide"} { incr wide }
    dict incr classes [hold_class $inst $ends]
}
dict for {class count} $classes {
    puts [format "hold cells %s %-12s %7d" $::env(STAGE) $class $count]
}
puts [format "hold cells %s %-12s %7d" $::env(STAGE) total [tcl::mathop::+ {*}[dict values $classes]]]
puts [format "hold cells %s %-12s %7d" $::env(STAGE) wide_cone $wide]
