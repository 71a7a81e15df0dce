# Engine fill and final database

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
set out $::env(BUILD_DIR)/final
file mkdir $out
source $flow_dir/common/corners.tcl

open_routed_stage $out $::env(SDC)
set_dont_touch [get_cells scan_en_tree_*]
source $flow_dir/common/final.tcl
