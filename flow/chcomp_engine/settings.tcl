# Engine partition settings, by stage

set design chcomp_engine

# floorplan
set target_utilization 0.53
set aspect_ratio 1.22
set width_step 0.432
set height_step 2.16
set tap_distance 25
set row_halo 1.08
set bank_a_pattern g_bank*0*.u_bank.*
set bank_b_pattern g_bank*1*.u_bank.*
set bank_gap 2.16
set hold_room_width 1.08

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# pins
set pin_edge north
set pin_layer M5
set pin_window_layer M6
set pin_pitch 0.192
set west_pins {ing_* cfg_*}
set east_pins {res_*}

# power grid
set rail_width 0.018
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 1.08
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m6_offset 1.08
set sram_pin_clearance 0.1
# M4 pad of the supply vias onto the SRAM bars: one row of cuts, 11 nm of M4
# above and below it. A level above the engine sees these pads without the
# bar, and the deck forbids stand-alone M4 of an even multiple of 24 nm.
set sram_via_pad_height 0.046
set supply_pin_layer M6

# scan
set scan_chains 4
set scan_sync_pattern *stage1*
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24

# placement
set place_density 0.62

