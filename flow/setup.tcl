# ----------------------------------------------------------------------
# setup.tcl   libraries, corners and wire values of irlc
# ----------------------------------------------------------------------

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(FLOW_BUILD)
set report_dir   $build_dir/reports
file mkdir $report_dir

source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)

# Layouts
set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef  $platform_dir/lef/$macro_master.lef
set lef_tag    {RVT R LVT L SLVT SL}
set cell_lefs {}
foreach vt $::env(FLOW_VTS) {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
}

# Liberty by corner
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# Stages from the clock trees on also read the clock cells' Vt, whose
# layouts join a placed database after read_db
proc read_design_libraries {{corners {slow fast}} {extra_vts {}}} {
    global tech_lef cell_lefs macro_lef lib_dir macro_master
    set vts [concat $::env(FLOW_VTS) $extra_vts]
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef

    define_corners {*}$corners
    foreach corner $corners {
        set kit [dict get {slow SS typical TT fast FF} $corner]
        foreach lib [corner_libs $kit $vts] { read_liberty -corner $corner $lib }
        # The macro's only view is typical, which the SDC derates by 10%
        read_liberty -corner $corner $lib_dir/$macro_master.lib
    }
}

proc read_extra_layouts {vts} {
    global platform_dir lef_tag
    foreach vt $vts {
        set name asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a
        if {[[ord::get_db] findLib $name] eq "NULL"} { read_lef -library $platform_dir/lef/$name.lef }
    }
}

# Wire values of the kit, and the layers that signals may use
proc set_design_wires {} {
    global platform_dir min_signal_layer max_signal_layer min_clock_layer
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    set_routing_layers -clock  $min_clock_layer-$max_signal_layer
}

# Cells that repair never takes
set dont_use_cells $::env(DONT_USE_CELLS)

# Hooks that hold the router's own commands
proc run_hook {name} {
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
        puts "hook $name"
        uplevel #0 [list source $file]
    }
}

# Saves a stage as database and DEF
proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}
