# ----------------------------------------------------------------------
# floorplan.tcl   outline, macros, pins, taps and grid of irlc
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_design_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_design_wires

puts [format "outline: die %.3f x %.3f, core %.3f x %.3f, height over width %.2f" \
    $die_x1 $die_y1 $core_width $core_height [expr {$die_y1 / $die_x1}]]

# ----------------------------------------------------------------------
# Hold-buffer SRAMs
# ----------------------------------------------------------------------
# Four upright SRAMs per stripe, each slice's pair facing the channel that
# holds its logic. The west one is mirrored (MY) to face east.

set pair_width [expr {2 * $macro_width + $slice_channel}]
set ob_x       [expr {$core_x0 + $west_strip}]
set ib_x       [expr {$ob_x + $pair_width + $pair_gap}]
set east_x     [expr {$ib_x + $pair_width}]
set macro_y    [expr {($stripe_height - $macro_height) / 2}]

proc stripe_y {c} {
    global core_y0 band_height stripe_height
    expr {$core_y0 + $band_height + $c * $stripe_height}
}

# The SRAM pins lie on M4 tracks only where the macro's origin is on the
# 48 nm M4 grid, so each pair goes down to the grid line below its place
set m4_pitch 0.048

proc place_pair {c slice x} {
    global macro_width slice_channel macro_y m4_pitch
    set y [expr {floor(([stripe_y $c] + $macro_y) / $m4_pitch + 1e-6) * $m4_pitch}]
    set east [expr {$x + $macro_width + $slice_channel}]
    place_macro -macro_name "g_ch\[$c\].$slice.u_hold.u_ram_lo" -location [list $x $y]    -orientation MY -exact
    place_macro -macro_name "g_ch\[$c\].$slice.u_hold.u_ram_hi" -location [list $east $y] -orientation R0 -exact
}

set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { incr sram_count }
}
if {$sram_count != 4 * $channels} { error "found $sram_count SRAMs, planned [expr {4 * $channels}]" }

for {set c 0} {$c < $channels} {incr c} {
    place_pair $c u_ob_slice $ob_x
    place_pair $c u_ib_slice $ib_x
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------

# Rows stop short of every macro, which is the keep-out for cells
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Channel c's pins stand at stripe c's height. West and east pins alternate
# between M4 and M6, south pins stand on M5.

proc spread_pins {names side layers y0 y1} {
    global die_x1 die_y1
    set count [llength $names]
    set step  [expr {($y1 - $y0) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$y0 + ($index + 0.5) * $step}]
        switch $side {
            west  { set location [list 0 $along] }
            east  { set location [list $die_x1 $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus_bits {name low count} {
    set bits {}
    for {set i $low} {$i < $low + $count} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

for {set c 0} {$c < $channels} {incr c} {
    set y0  [expr {[stripe_y $c] + 0.3}]
    set mid [expr {[stripe_y $c] + $stripe_height / 2}]
    set y1  [expr {[stripe_y $c] + $stripe_height - 0.3}]

    set fabric_in  [concat "fab_in_valid\[$c\]" [bus_bits fab_in_data [expr {$c * 128}] 128] \
                        "fab_in_credit\[$c\]" "fab_in_open\[$c\]"]
    set fabric_out [concat "fab_out_valid\[$c\]" [bus_bits fab_out_data [expr {$c * 128}] 128] \
                        "fab_out_credit\[$c\]"]
    spread_pins $fabric_in  west {M4 M6} $y0 $mid
    spread_pins $fabric_out west {M4 M6} $mid $y1

    spread_pins [bus_bits lnk_tx_data [expr {$c * 137}] 137] east {M4 M6} $y0 $mid
    spread_pins [bus_bits lnk_rx_data [expr {$c * 137}] 137] east {M4 M6} $mid $y1
}

# Control band pins, sideband east and fabric ready west
set band_y0 [expr {$core_y0 + 0.3}]
set band_y1 [expr {$core_y0 + $band_height - 0.3}]
spread_pins [concat [bus_bits lnk_tx_sb 0 8] [bus_bits lnk_rx_sb 0 8]] east {M4 M6} $band_y0 $band_y1
spread_pins {fab_out_ready} west {M4} $band_y0 $band_y1

# Forwarded clocks at the middle of the east edge
set middle [expr {$core_y0 + $core_height / 2}]
place_pin -pin_name rx_clk -layer M6 -location [list $die_x1 [expr {$middle - 0.64}]] -force_to_die_boundary
place_pin -pin_name tx_clk -layer M6 -location [list $die_x1 [expr {$middle + 0.64}]] -force_to_die_boundary

# South edge, APB west of the clock and scan east of it
set centre [expr {$die_x1 / 2}]
set apb_pins [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 0 12] \
                  [bus_bits apb_pwdata 0 32] [bus_bits apb_prdata 0 32] apb_pready apb_pslverr]
set scan_pins [concat scan_en scan_mode [bus_bits scan_in 0 16] [bus_bits scan_out 0 16]]
spread_pins $apb_pins south {M5} [expr {$core_x0 + 2}] [expr {$centre - 4}]
spread_pins [concat rst_n [bus_bits droop_alarm 0 4]] south {M5} [expr {$centre - 3.5}] [expr {$centre - 0.5}]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -force_to_die_boundary
spread_pins $scan_pins south {M5} [expr {$centre + 4}] [expr {$core_x1 - 2}]

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

swap_scan_flops

# ----------------------------------------------------------------------
# Write-mask ties
# ----------------------------------------------------------------------
# Each SRAM gets one tie cell for its 64 write-mask pins, which lie within
# 9.1 um on its pin edge. The net is kept whole, or repair would give every
# pin a tie of its own.

set block [ord::get_db_block]
set tie_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name   [$inst getName]
    set prefix [string range $name 0 [expr {[string last . $name] - 1}]]
    set half   [lindex [split $name _] end]

    set mask_pins {}
    foreach term [$inst getITerms] {
        if {[string match wmask_in* [[$term getMTerm] getName]]} { lappend mask_pins $term }
    }
    set tie_master ""
    foreach term [[[lindex $mask_pins 0] getNet] getITerms] {
        if {[$term isOutputSignal]} { set tie_master [[$term getInst] getMaster] }
    }
    if {$tie_master eq ""} { error "write masks of $name have no tie cell" }

    set net [odb::dbNet_create $block "$prefix.mask_high_$half"]
    set tie [odb::dbInst_create $block $tie_master "$prefix.u_mask_tie_$half"]
    foreach term [$tie getITerms] {
        if {[$term isOutputSignal]} { $term connect $net }
    }
    foreach term $mask_pins {
        $term disconnect
        $term connect $net
    }
    $net setDoNotTouch 1
    incr tie_count
}
puts "write-mask ties: $tie_count"

# ----------------------------------------------------------------------
# Link register column
# ----------------------------------------------------------------------
# The lnk_tx output registers and the lnk_rx capture registers stand in a
# fenced column at the east edge, next to their pins, so that each set
# hangs on one short clock branch. The column is fenced by stripe, each
# lane's registers beside their own pins and the sideband's in the band,
# since the lnk_tx registers are otherwise drawn towards the word
# registers that feed them, which stand west of the column and may lie
# several stripes south.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set link_groups {}
for {set c -1} {$c < $channels} {incr c} {
    set y0 [expr {$c < 0 ? $core_y0 : $core_y0 + $band_height + $c * $stripe_height}]
    set y1 [expr {$core_y0 + $band_height + ($c + 1) * $stripe_height}]
    set name [expr {$c < 0 ? "link_column_band" : "link_column_$c"}]
    set link_region [odb::dbRegion_create $block $name]
    odb::dbBox_create $link_region \
        [expr {round(($core_x1 - $link_column) * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($core_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $link_region setRegionType EXCLUSIVE
    lappend link_groups [odb::dbGroup_create $link_region $name]
}

set link_count 0
foreach inst [$block getInsts] {
    foreach pattern $link_registers {
        if {[string match $pattern [$inst getName]]} {
            set c [expr {[regexp {^g_ch\\?\[(\d+)\\?\]} [$inst getName] -> lane] ? $lane : -1}]
            [lindex $link_groups [expr {$c + 1}]] addInst $inst
            incr link_count
            break
        }
    }
}
puts "link column: $link_count registers in [llength $link_groups] fences"

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

source $flow_dir/power_grid.tcl

run_hook floorplan_end
save_stage 2_floorplan
