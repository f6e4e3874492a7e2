# Layout settings

# Design and files
set design channel_estimator
set flow_root [file normalize [file join [file dirname [info script]] ..]]
proc flow_path {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return [file join $::flow_root $default]
}
set netlist [flow_path FLOW_NETLIST build/synth/channel_estimator.v]
set sdc_file [flow_path FLOW_SDC constraints/channel_estimator_flow.sdc]
set build_dir [flow_path FLOW_BUILD build/flow]
set hooks_dir [file join $flow_root tools hooks]
set threads 4

# Kit, with the LEF files of the stock flow's platform, since sign-off reads the layout with those
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
set cell_lef [file join $platform_dir lef sg13g2_stdcell.lef]
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_lef [file join $platform_dir lef $macro_master.lef]
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set slow_libs [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib] \
  [file join $kit_dir sg13g2_sram lib ${macro_master}_slow_1p08V_125C.lib]]
set rc_file [file join $platform_dir setRC.tcl]
set site CoreSite
set row_height 3.78
set site_width 0.48

# Floorplan
set target_utilization 0.53
set cell_growth 1.15
set aspect_ratio [expr {4.0 / 3.0}]
# Keep the margins in the outline's ratio, on the track grid, so that the die stays 4:3.
set die_margin_x 20.16
set die_margin_y 15.12
set macro_name_pattern {u_memories[./]([A-Za-z0-9_]+)[./]u_macro$}
set west_columns {{u_rx3 u_rx2} {u_rx1 u_rx0} {u_var u_tone}}
set east_columns {{u_pend3 u_pend2} {u_pend1 u_pend0} {u_est1 u_est0}}
set west_orient R90
set east_orient R270
set column_channel 30.0
set mid_channel 180.0
set macro_edge_gap 0.0
set macro_halo 4.0
set channel_max_density 40
set mid_channel_max_density 70

# Tracks and routing layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal5
set route_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Pins
set west_pins {fft_* dec_*}
set east_pins {eq_*}
set south_pins {tm_* apb_* rst_n pclk presetn scan_*}
set clock_pin clk
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set pin_min_distance 2
set pin_band_margin 10.0

# Power grid
set spine_width 30.0
set spine_offset 20.0
set strap_width 10.0
set strap_spacing 2.0
set strap_clearance 5.0
set strap_pitch 100.0
set band_strap_width 10.0
set rail_width 0.44
set m5_width 3.3
set m5_pitch 52.92
set m5_macro_width 4.0
set m5_macro_pitch 44.96
set rail_via_columns 4

# Scan
set flop_scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk {0 1 2 3 4 5 6} pclk {7}}
set scan_balance 0.10
set sync_first_stage {*u_stage1}
set scan_lane_width 40.0
set scan_out_buffer sg13g2_buf_2

# Placement
set place_density 0.55
set place_timing_driven 0
set place_repair_setup 1
set timing_derate 0.05
