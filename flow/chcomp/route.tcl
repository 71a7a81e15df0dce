# Top detailed route

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/chcomp/open_stage.tcl
set out $::env(BUILD_DIR)/route
file mkdir $out

open_top_stage $out $::env(SDC) 1
source $flow_dir/common/route.tcl
