# Fill, final database and timing, after a level has opened its stage. The
# database and DEF are written before extraction, which would drop the
# router's patches.

set block [ord::get_db_block]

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
puts "final: $count router violations after fill"

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "final: written after [elapsed $start] s"

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
report_design_area
puts "final: done in [elapsed $start] s"
