# Top after placement: both corners with the routed engine's view of each,
# the stage's own copy of the database, and the constraints

proc open_top_stage {out sdc tree_built} {
  read_corner_libraries $::corners $out/libraries
  read_liberty -corner slow $::env(ENGINE_SLOW_LIB)
  read_liberty -corner fast $::env(ENGINE_FAST_LIB)
  read_db $out/input.odb
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_rc_layer
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    release_test_controls
    time_reset_hold
  }
  set_dont_touch [get_cells scan_en_tree_*]
}

# The shift mode times the reset ports as plain inputs, whose hold the
# functional constraints leave out, so repair gets their hold here too.
proc time_reset_hold {} {
  unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
}
