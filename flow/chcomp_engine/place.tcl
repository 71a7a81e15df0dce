# Engine placement: timing-driven, with scan chains stitched by location

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/report_timing.tcl
source $flow_dir/common/abstract.tcl
set out $::env(BUILD_DIR)/place
file mkdir $out

read_libraries
read_db $::env(BUILD_DIR)/pdn/$design.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
# The platform prices clock wires at 51 ohm/um, but the tree will run on M5 at 19.
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# First global placement. It leaves the netlist alone, so the placed area
# follows from the outline and repair waits for the final pass.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
puts [format "place: first global placement after %s s, utilization %.2f%%" [elapsed $start] [utilization $block]]

# scan chains and scan enable tree
set inputs {}
set outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
stitch_scan_chains $block [scan_flops $block] $inputs $outputs scan_en $scan_sync_pattern loop
check_stitched $block
buffer_tree $block scan_en $scan_enable_buffer $scan_enable_fanout
global_connect
puts [format "place: scan stitched, utilization %.2f%%" [utilization $block]]

# Final placement. The incremental pass keeps the scan enable tree, which a
# full timing-driven pass would strip as inner buffers.
global_placement -timing_driven -incremental -density $place_density
puts [format "place: second global placement, utilization %.2f%%" [utilization $block]]
estimate_parasitics -placement
repair_design
puts [format "place: repaired, utilization %.2f%%" [utilization $block]]
detailed_placement
improve_placement
check_placement -verbose
puts "place: placed after [elapsed $start] s"

report_placed_timing $out/timing_ss.rpt
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# views for the top
set views $::env(VIEWS_DIR)
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$design.lef
open_pin_windows $views/$design.lef $pin_layer $pin_window_layer
grow_abstract_edges $views/$design.lef
write_timing_model -library_name ${design}_slow $views/$design.slow.lib
puts "place: done in [elapsed $start] s"
