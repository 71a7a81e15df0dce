# Hand-off parasitics, timing views and mode constraints of a routed level,
# one corner or mode a session. The kit has one extraction rule set, so the
# SPEF is the same at every corner and is written once, from the slow session.

set level $::env(LEVEL)
source [file join [file dirname [info script]] .. $level settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/corners.tcl
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

read_view_corner $corner
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(BUILD_DIR)/final/$design.odb
source $platform/setRC.tcl

# mode constraints
# The committed SDC sets the port budgets through the sign-off helper, from
# the registers' mean clock arrival. It is read after extraction, so that the
# reference pins follow the routed tree, and written out with them resolved.
if {[info exists ::env(MODE)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc $out/$design.$::env(MODE).sdc
  puts "handoff: $level $::env(MODE) constraints written at $corner"
} else {
  # The view SDC has no set_driving_cell, which the timing model would count
  # into every arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  if {$corner eq "slow"} {
    write_spef $out/$design.spef
    write_verilog $out/$design.v
  }
  if {[info exists ::env(TIMING_MODEL)]} {
    write_timing_model -library_name ${design}_$corner $out/$design.$corner.lib
  }
  puts "handoff: $level $corner written"
}
