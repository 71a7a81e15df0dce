# Global and detailed route with antenna repair, after a level has opened
# its stage. Fill comes after the ECO stage.

set block [ord::get_db_block]

global_route -congestion_report_file $out/congestion.rpt
puts "route: global route after [elapsed $start] s"

# ASAP7 has no diode cell, so antennas are mended with metal bridges.
repair_antennas -jumper_only -ratio_margin $antenna_margin
detailed_route -output_drc $out/drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $out/antenna.rpt
puts "route: detailed route after [elapsed $start] s"

set channel [open $out/drc.rpt]
set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
puts "route: $count router violations"

write_db $out/$design.odb
puts "route: done in [elapsed $start] s"
