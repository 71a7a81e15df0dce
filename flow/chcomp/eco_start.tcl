# Netlist and DEF of the released routed top, which the functional ECO starts from

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
set out $::env(BUILD_DIR)/start
file mkdir $out

read_db $out/input.odb
write_verilog $out/$design.v
write_def $out/$design.def
write_db $out/$design.odb
puts "start: written after [elapsed $start] s"
