# Engine ECO on the routed database

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/corners.tcl
set block_libs {}
source $flow_dir/common/eco.tcl
