set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)

# floorplan
set utilization 0.52
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set placement_grid 0.048
# the band under the notch holds the two macro rows (168 um) and the 20 um miss strip; the arm is the notch's height
set band_rows 697
set arm_rows 333
set notch_width 184.896
# narrower than this, the arm has no room left for the request queue west of the register files
set min_core_width 296.0
set channel_width 30.0
set fill_band 12.0
set state_gap 24.0
set macro_halo 2.0
set min_row_stack 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# regions by instance path; the channel regions (u_data_path.u_channel_0.* and _1.*) are left empty,
# because at placement they cost 400 ps on the way mux select
set west_channel_cells {}
set east_channel_cells {}
set miss_strip_cells {u_miss_buffer.*}

# scan
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_flop_vt L
set control_clock ctl_clk

# power grid
set rail_width 0.018
set strap5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap8 {width 1.6 spacing 2.0 pitch 40.0 offset 10.0}
set strap9 {width 1.6 spacing 2.0 pitch 40.0 offset 10.0}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
