# Top ECO on the routed database, with the routed engine's view at each corner

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/corners.tcl
set block_libs [dict create slow $::env(ENGINE_SLOW_LIB) fast $::env(ENGINE_FAST_LIB)]
source $flow_dir/common/eco.tcl
