# Global route with setup and hold repair on routed wire estimates, after a
# level has opened its stage

set block [ord::get_db_block]

global_route -congestion_report_file $out/congestion_first.rpt -allow_congestion
estimate_parasitics -global_routing
report_corner_timing $out
file rename -force $out/timing.rpt $out/timing_first.rpt
puts "grt: first route after [elapsed $start] s"

# repair on the routes, then route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion.rpt
puts [format "grt: repaired and routed again after %s s, utilization %.2f%%" [elapsed $start] [utilization $block]]

estimate_parasitics -global_routing
report_corner_timing $out
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
puts "grt: done in [elapsed $start] s"
