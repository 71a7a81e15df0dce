# Top clock trees for clk and pclk over the top's flops and the engines, then repair at SS and FF

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/chcomp/open_stage.tcl
set out $::env(BUILD_DIR)/cts
file mkdir $out

open_top_stage $out $::env(SDC) 0
set block [ord::get_db_block]

# A buffer at every port, so no port meets logic directly, and repair of the
# long nets that the port buffers drive
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -buf_list $cts_buffers
puts "cts: trees built after [elapsed $start] s"

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
release_test_controls
time_reset_hold
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/skew.rpt
report_clock_latency -digits 1 >> $out/skew.rpt

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
puts [format "cts: repaired after %s s, utilization %.2f%%" [elapsed $start] [utilization $block]]

estimate_parasitics -placement
report_corner_timing $out
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
puts "cts: done in [elapsed $start] s"
