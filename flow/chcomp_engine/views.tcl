# Engine hand-off views from the routed database: one corner a session, and
# the abstract from the slow session. With several corners loaded, every
# view would get the slow clock-to-output.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/abstract.tcl
set corner $::env(CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

read_view_corner $corner
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "${design}_routed"}]
read_db $::env(BUILD_DIR)/$stage/$design.odb

# The view SDC has no set_driving_cell, which write_timing_model would count
# into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# A placed database has no wires yet, so its views rest on estimated ones.
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${name}_$corner $out/$name.$corner.lib
if {$corner eq "slow" && $stage eq "final"} {
  write_abstract_lef -bloat_occupied_layers $out/${design}_routed.lef
  open_pin_windows $out/${design}_routed.lef $pin_layer $pin_window_layer
  grow_abstract_edges $out/${design}_routed.lef
}
puts "views: $corner view written"
