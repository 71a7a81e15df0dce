#!/usr/bin/env tclsh
# Fail if a netlist, LEF or DEF under the given paths (default build/) names the withdrawn SRAM shape.

set withdrawn fakeram_256x128
set pattern {*.v *.v.gz *.sv *.lef *.lef.gz *.def *.def.gz}

proc usage {} {
    puts stderr "usage: check_withdrawn.tcl \[--self-test\] \[PATH ...\]"
    exit 2
}

proc matches_pattern {name} {
    foreach glob $::pattern {
        if {[string match $glob $name]} { return 1 }
    }
    return 0
}

proc collect {path} {
    if {[file isdirectory $path]} {
        set found {}
        foreach child [lsort [glob -nocomplain -directory $path * .?*]] {
            if {[file tail $child] in {. ..}} continue
            lappend found {*}[collect $child]
        }
        return $found
    }
    if {[matches_pattern [file tail $path]] || [string first $::withdrawn [file tail $path]] >= 0} {
        return [list $path]
    }
    return {}
}

# Read in chunks with an overlap, so a name split across two chunks is still seen.
proc references {path} {
    if {[string first $::withdrawn [file tail $path]] >= 0} { return 1 }
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set tail ""
    set keep [expr {[string length $::withdrawn] - 1}]
    set hit 0
    while {!$hit} {
        set chunk [read $channel 8388608]
        if {$chunk eq ""} break
        set text $tail$chunk
        if {[string first $::withdrawn $text] >= 0} { set hit 1 }
        set tail [string range $text end-[expr {$keep - 1}] end]
    }
    close $channel
    return $hit
}

proc check {paths} {
    set files {}
    foreach path $paths {
        if {![file exists $path]} {
            puts stderr "check_withdrawn: $path does not exist"
            return 1
        }
        lappend files {*}[collect $path]
    }
    if {![llength $files]} {
        puts stderr "check_withdrawn: no netlist, LEF or DEF under [join $paths {, }]"
        return 1
    }
    set bad 0
    foreach file $files {
        if {[catch {references $file} hit]} {
            puts stderr "check_withdrawn: cannot read $file: $hit"
            return 1
        }
        if {$hit} {
            puts "FAIL $file references $::withdrawn"
            incr bad
        }
    }
    if {$bad} {
        puts "check_withdrawn: $bad of [llength $files] files reference $::withdrawn"
        return 1
    }
    puts "check_withdrawn: [llength $files] files, none references $::withdrawn"
    return 0
}

# Plant clean and bad inputs in a scratch folder and expect the verdicts below.
proc self_test {} {
    set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_withdrawn.[pid]]
    file delete -force $scratch
    file mkdir $scratch/clean $scratch/netlist $scratch/lef $scratch/packed $scratch/named $scratch/empty

    set write {{path text} {
        set channel [open $path w]
        puts -nonewline $channel $text
        close $channel
    }}
    apply $write $scratch/clean/top.v "module top; fakeram_256x64 u_bank (); endmodule\n"
    apply $write $scratch/clean/macro.lef "MACRO fakeram_256x64\nEND fakeram_256x64\n"
    apply $write $scratch/netlist/top.v "module top;\n  fakeram_256x128 u_bank ();\nendmodule\n"
    apply $write $scratch/lef/macro.lef "MACRO fakeram_256x128\nEND fakeram_256x128\n"
    set channel [open $scratch/packed/top.v.gz wb]
    zlib push gzip $channel
    puts $channel "module top; fakeram_256x128 u_bank (); endmodule"
    close $channel
    apply $write $scratch/named/fakeram_256x128.lib "library (x) { }\n"

    set cases [list \
        clean 0 [list $scratch/clean] \
        "netlist instance" 1 [list $scratch/netlist] \
        "LEF macro" 1 [list $scratch/lef] \
        "gzipped netlist" 1 [list $scratch/packed] \
        "file named after the shape" 1 [list $scratch/named] \
        "folder without netlists" 1 [list $scratch/empty] \
        "missing path" 1 [list $scratch/missing] \
        "bad file among clean ones" 1 [list $scratch/clean $scratch/lef]]
    set passed 0
    set failed 0
    foreach {name expected paths} $cases {
        set status [catch {exec [info nameofexecutable] [info script] {*}$paths} output options]
        set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
        if {![string is integer -strict $code]} { set code 99 }
        set verdict [expr {$code == 0 ? 0 : 1}]
        if {$verdict == $expected} {
            puts "ok   $name (exit $code)"
            incr passed
        } else {
            puts "FAIL $name: exit $code, expected [expr {$expected ? {a failure} : {a pass}}]"
            incr failed
        }
    }
    file delete -force $scratch
    puts "$passed passed, $failed failed"
    return [expr {$failed ? 1 : 0}]
}

if {[lindex $argv 0] eq "--self-test"} {
    if {[llength $argv] != 1} usage
    exit [self_test]
}
foreach word $argv {
    if {[string match -* $word]} usage
}
exit [check [expr {[llength $argv] ? $argv : {build}}]]
