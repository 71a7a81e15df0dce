# Top placement: timing-driven around the placed engines, top chains stitched by location

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/report_timing.tcl
set out $::env(BUILD_DIR)/place
file mkdir $out

read_libraries
read_liberty $::env(ENGINE_LIB)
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
puts [format "place: first global placement after %s s" [elapsed $start]]

# One chain for each clock domain of the top's own flops. Chains 0 to 31
# pass through the engines as the netlist wires them.
set domains [dict create clk 32 pclk 33]
dict for {clock chain} $domains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  stitch_scan_chains $block $flops [list "scan_in\[$chain\]"] [list "scan_out\[$chain\]"] scan_en $scan_sync_pattern sweep
}
check_stitched $block
buffer_tree $block scan_en $scan_enable_buffer $scan_enable_fanout
global_connect

# Final placement. The incremental pass keeps the scan enable tree, which a
# full timing-driven pass would strip as inner buffers.
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
puts "place: placed after [elapsed $start] s"

report_placed_timing $out/timing_ss.rpt
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "place: done in [elapsed $start] s"
