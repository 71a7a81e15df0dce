#!/usr/bin/env tclsh
# Copy a flat netlist with some output ports turned into plain wires.
# usage: strip_ports.tcl IN OUT PORT...

if {[llength $argv] < 3} {
    puts stderr "usage: strip_ports.tcl IN OUT PORT..."
    exit 2
}
set ports [lrange $argv 2 end]

set channel [open [lindex $argv 0] r]
set text [read $channel]
close $channel

if {![regexp -indices {\mmodule\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> header]} {
    puts stderr "strip_ports: no module header in [lindex $argv 0]"
    exit 1
}
set names {}
foreach name [split [string range $text {*}$header] ,] {
    set name [string trim $name]
    if {$name ni $ports} { lappend names $name }
}
if {[llength $names] != [llength [split [string range $text {*}$header] ,]] - [llength $ports]} {
    puts stderr "strip_ports: not every one of $ports is a port of [lindex $argv 0]"
    exit 1
}
set text [string replace $text {*}$header [join $names ", "]]

foreach port $ports {
    set pattern "\\moutput(\\s*\\\[\[^\\\]\]*\\\])?\\s+[string map {\[ \\\[ \] \\\]} $port]\\s*;"
    if {![regsub $pattern $text "wire\\1 $port;" text]} {
        puts stderr "strip_ports: $port is not declared as an output"
        exit 1
    }
}

set channel [open [lindex $argv 1] w]
puts -nonewline $channel $text
close $channel
