# Hand-off parasitics and timing view of a routed level, one corner a session.
# The kit has one extraction rule set, so the SPEF is the same at every corner
# and is written once, from the slow session.

set level $::env(LEVEL)
source [file join [file dirname [info script]] .. $level settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/common/corners.tcl
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# libraries of the corner
foreach lib [dict get [dict create slow $ss_libs typical $tt_libs fast $ff_libs] $corner] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(BUILD_DIR)/route/$design.odb

# The view SDC has no set_driving_cell, which the timing model would count
# into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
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
