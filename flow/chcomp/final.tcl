# Top fill and final database

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
set out $::env(BUILD_DIR)/final
file mkdir $out
set start [clock milliseconds]
source $flow_dir/common/corners.tcl
source $flow_dir/chcomp/open_stage.tcl

open_top_stage $out $::env(SDC) 1
source $flow_dir/common/final.tcl
