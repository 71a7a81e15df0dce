# Top settings, by stage

set design chcomp
set engine_master chcomp_engine

# floorplan
set aspect_ratio 1.5
set engine_gap 10.0
set edge_margin 5.0
set middle_channel_min 38.0
set plain_channel_max 12.0
set grid_x 0.432
set grid_y 0.27
set tap_distance 25
set row_halo 1.08
set keepout_size 30.0
# keep-out center, inside the hottest area of the power proxy of the routed
# top (scripts/keepout_power.py)
set keepout_center {318.18 179.79}
set keepout_clearance 4.0
set corridor_width 4.0
set corridor_layers {M5 M6}
set west_units {u_ingest_dispatch.* u_config_fetch.*}
set end_region_width 60.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# pins
set pin_layer M4
set west_pins {ingest_* clk rst_n scan_en test_mode scan_in*}
set east_pins {report_* apb_* pclk presetn scan_out*}

# power grid
# M8 and M9 straps come in bundles under the bumps. The deck allows 2 um of
# width at most, so a wide strap is several 1.6 um ones. The grid generator
# drops a strap that comes within about 2 um of another, so they stand 2.4 um apart.
set rail_width 0.018
set m7_width 0.544
set m7_spacing 0.48
set m7_pitch 10.8
set m7_offset 2.16
set m8_width 1.6
set m8_spacing 10.9
set m8_pitch 25.0
set m8_offset 3.0
set m8_bundle 3
set m9_width 1.6
set m9_spacing 23.4
set m9_pitch 50.0
set m9_offset 5.0
set m9_bundle 4
set bundle_step 4.0
set supply_pin_layer M9

# bumps, each rail on a 50 um pitch, the two rails 25 um apart
set bump_pad 16.0
set bump_pitch 50.0
set bump_offset_y 25.0

# scan
set scan_chains 34
set engine_chains 4
set scan_sync_pattern *stage1*
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24

# placement
set place_density 0.6
