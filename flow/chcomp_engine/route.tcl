# Engine detailed route

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/corners.tcl
set out $::env(BUILD_DIR)/route
file mkdir $out

open_routed_stage $out $::env(SDC)
set_dont_touch [get_cells scan_en_tree_*]
source $flow_dir/common/route.tcl
