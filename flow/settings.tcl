# ----------------------------------------------------------------------
# settings.tcl   floorplan and flow settings of irlc
# ----------------------------------------------------------------------
# Lengths in um. The floorplan check reads this file too.

# Kit
set site_name        asap7sc7p5t
set row_height       0.27
set site_width       0.054
set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25
set macro_master     fakeregfile_128x64
set macro_width      8.36
set macro_height     33.6

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4
set top_supply_layer M9

# Outline
set channels         8
set band_rows        75
set stripe_rows      130
set core_sites       2124
set core_margin      1.08

# Stripe columns, west to east
set west_strip       8.1
set slice_channel    14.04
set pair_gap         0.54

# Column of link port registers at the east edge
set link_column      5.4
set link_registers   {*.u_tx_lane.lnk_word* *.u_rx_lane.capture* u_throttle.u_sideband.lnk_tx_sb*
                      u_throttle.u_sideband.rx_capture*}

# Keep-outs round the macros
set halo_x           1.08
set halo_y           0.81

# Placement
set place_density    0.62
set utilization_max  0.70

# Clock trees, of SLVT cells for a shorter insertion
set clock_vts        {SLVT}
set clock_buffer     BUFx16f_ASAP7_75t_SL
set clock_tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_pad_cell   BUFx2_ASAP7_75t_SL
set clock_spine_step 80.0
set clock_east_x     100.0
set clock_west_x     20.0
set rx_spine_x       108.0
set clock_max_skew   30
set clock_pad_rounds 6
# Each region's registers, the band's apart, are split by place into
# groups on copies of the region's gate, and the ungated registers into
# groups on buffers: every register within clone_reach of its group's
# median, clone_size_min to clone_size_max registers in a group, at most
# clone_groups_max groups an area
set clone_reach      40.0
set clone_size_max   50
set clone_size_min   4
set clone_band_min   8
set clone_groups_max 16
set regional_gate_cell ICGx2_ASAP7_75t_SL
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set link_output_buffer BUFx12f_ASAP7_75t_SL
set link_output_register SDFLx4_ASAP7_75t_SL
set link_output_inverter INVx2_ASAP7_75t_SL
set link_load_buffer BUFx2_ASAP7_75t_R

# Transmit tree along the link column, and the output register leaves
set tx_tree_x        106.0
set tx_word_x        109.6
set tx_word_leaves   6
set tx_gate_cell     ICGx2_ASAP7_75t_SL
set link_scan_reach  3.0
set tx_leaf_buffer   BUFx12f_ASAP7_75t_SL
set rx_mux_cell      AO22x2_ASAP7_75t_SL

# Flops that have a scan twin, and the twin
set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
    DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
    DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# Reset synchronizer flops stay plain, as their clear is asynchronous
set scan_exempt_pattern {u_rst_*}

# Lockup latch where a chain passes between clock regions, open while
# its clock is low
set scan_lockup_cell    DLLx1_ASAP7_75t_R
set scan_lockup_pattern {scan_lockup_*}

# Derived sizes
set band_height      [expr {$band_rows * $row_height}]
set stripe_height    [expr {$stripe_rows * $row_height}]
set core_width       [expr {$core_sites * $site_width}]
set core_height      [expr {$band_height + $channels * $stripe_height}]
