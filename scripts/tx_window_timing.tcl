# ----------------------------------------------------------------------
# tx_window_timing.tcl   lnk_tx paths at one corner, sign-off's method
# ----------------------------------------------------------------------
# Runs in OpenSTA's own session (openroad), never in the router, whose
# pessimism removal credits only the derate of the common clock path.
# TX_SWAP=1 times the falling-edge output registers and a tx_clk forwarded
# without its inverter, on the same wires. It rebuilds that change on a
# layout with rising-edge output registers and an inverted tx_clk, such
# as logic-01, and stops on a layout that already has it.

set corner  $::env(TX_CORNER)
set out     $::env(TX_OUT)
set tag     $::env(TX_TAG)
set swap    [expr {[info exists ::env(TX_SWAP)] && $::env(TX_SWAP)}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# Libraries, sign-off's SEQ copies (no conditions on the gates' arcs)
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $::env(TX_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(TX_DB)
read_spef $::env(TX_SPEF)

# Candidate cells before any timing, so that tx_clk is traced through them
set registers [concat [get_cells {g_ch*.u_tx_lane.lnk_word*}] [get_cells {u_throttle.u_sideband.lnk_tx_sb*}]]
if {![llength $registers]} { error "tx window: no lnk_tx output registers" }
set sdc $::env(TX_SDC)
if {$swap} {
    foreach register $registers { replace_cell $register SDFLx4_ASAP7_75t_SL }
    replace_cell [get_cells $::env(TX_FORWARD_INVERTER)] BUFx2_ASAP7_75t_SL
    set text [read [set file [open $sdc]]]
    close $file
    if {![regsub -- {-divide_by 1 -invert} $text {-divide_by 1} text]} { error "tx window: no inverted tx_clk in $sdc" }
    set sdc $out/$tag.$corner.sdc
    set file [open $sdc w]
    puts $file $text
    close $file
}

# Constraints as sign-off reads them
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner] SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
}
source $sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(TX_SPEF)

# Every lnk_tx output, worst path each
set ports [get_ports {lnk_tx_data* lnk_tx_sb*}]
set setup [get_property [lindex [find_timing_paths -path_delay max -to $ports] 0] slack]
set hold  [get_property [lindex [find_timing_paths -path_delay min -to $ports] 0] slack]
puts [format "tx window %s %s: setup %.2f ps, hold %.2f ps, sum %.2f ps" $tag $corner $setup $hold [expr {$setup + $hold}]]
foreach {side word} {max max min min} {
    report_checks -path_delay $side -to $ports -group_path_count 2000 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap} -digits 3 > $out/$tag.$corner.$word.rpt
}

# Half-cycle paths into the falling-edge registers
if {$swap} {
    set inputs [get_pins -of_objects $registers -filter "direction == input && name == D"]
    set path [lindex [find_timing_paths -path_delay max -to $inputs] 0]
    puts [format "tx window %s %s: half-cycle setup into the output registers %.2f ps from %s" $tag $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
