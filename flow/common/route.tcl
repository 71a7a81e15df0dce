# Detailed route, antenna check and fill, after a level has opened its
# stage. The final database and DEF are written before extraction, which
# would drop the router's patches.

set block [ord::get_db_block]

global_route -congestion_report_file $out/congestion.rpt
puts "route: global route after [elapsed $start] s"

# ASAP7 has no diode cell, so antennas are mended with metal bridges.
repair_antennas -jumper_only -ratio_margin $antenna_margin
detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $out/antenna.rpt
puts "route: detailed route after [elapsed $start] s"

# fill
filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $out/drc_final.rpt -verbose 0
set channel [open $out/drc_final.rpt]
set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
puts "route: $count router violations after fill"

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "route: written after [elapsed $start] s"

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
report_design_area
puts "route: done in [elapsed $start] s"
