# Top settings after placement, by stage; times in ps

# clock tree and repair
set corners {slow fast}
set clock_rc_layer M5
set cts_max_skew 30
set cts_max_slew 50
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 0
set hold_margin 15
set hold_buffer_percent 30

# routing
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set antenna_margin 10
set route_time_limit 3000

# ECO after detailed route, every mode at each corner
set eco_corners {slow fast}
set eco_setup_margin 0
set eco_hold_margin 5
set eco_slew_margin 0
set eco_cap_margin 0
