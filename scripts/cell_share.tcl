#!/usr/bin/env tclsh
# Count the cells of a flat ASAP7 netlist by threshold voltage and kind, and hold SLVT to its share.
# usage: cell_share.tcl [--limit SHARE] [--self-test] NETLIST

set limit 0.35

proc usage {} {
    puts stderr "usage: cell_share.tcl \[--limit SHARE\] \[--self-test\] NETLIST"
    exit 2
}

# Returns a dict of counts, or raises an error on anything it cannot place.
proc count_cells {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel

    # drop comments and attributes
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text

    set modules [regexp -all -inline {\mmodule\s+(\\\S+|[A-Za-z_][\w$]*)} $text]
    if {[llength $modules] != 2} {
        error "$path holds [expr {[llength $modules] / 2}] modules; only a flat netlist is counted"
    }
    set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 macros 0 physical 0 LVT 0 RVT 0 SLVT 0 registers 0 clock_gates 0]
    set keywords {module endmodule input output inout wire assign reg supply0 supply1 tri}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(} $statement -> master instance]} {
            continue
        }
        if {$master in $keywords} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
            dict incr counts macros
            dict lappend counts macro_masters $master
            continue
        }
        # taps, fill and decaps carry no logic and stay out of every count
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
            dict incr counts physical
            continue
        }
        dict incr counts cells
        dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
        if {[string match TIE* $base]} {
            dict incr counts ties
        } elseif {[string match BUF* $base] || [string match HB* $base]} {
            dict incr counts buffers
        } else {
            dict incr counts logic_cells
        }
        if {[regexp {^(DFF|SDF|DHL|DLL)} $base]} { dict incr counts registers }
        if {[string match ICG* $base]} { dict incr counts clock_gates }
    }
    if {[dict get $counts cells] == 0} {
        error "$path holds no ASAP7 cell"
    }
    return $counts
}

proc report {path} {
    set counts [count_cells $path]
    set cells [dict get $counts cells]
    set share [expr {double([dict get $counts SLVT]) / $cells}]
    foreach name {cells logic_cells buffers ties registers clock_gates macros physical LVT RVT SLVT} {
        puts [format "%-12s %8d" $name [dict get $counts $name]]
    }
    if {[dict exists $counts macro_masters]} {
        set masters [dict create]
        foreach master [dict get $counts macro_masters] { dict incr masters $master }
        dict for {master number} $masters { puts [format "  %-26s %4d" $master $number] }
    }
    puts [format "slvt_share   %8.1f%%  (limit %.0f%%)" [expr {100 * $share}] [expr {100 * $::limit}]]
    if {$share > $::limit} {
        puts "FAIL SLVT share over the limit"
        return 1
    }
    return 0
}

proc self_test {} {
    set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] cell_share.[pid]]
    file mkdir $scratch
    set head "module t(a, y);\n  input a;\n  output y;\n  wire n;\n"
    set good $head
    append good "  INVx1_ASAP7_75t_L u0 (.A(a), .Y(n));\n  BUFx2_ASAP7_75t_R u1 (.A(n), .Y(y));\n"
    append good "  NAND2xp5_ASAP7_75t_SL u2 (.A(a), .B(n), .Y());\n  fakeram_256x64 u_ram (.clk(a));\nendmodule\n"
    set bad $head
    append bad "  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n));\n  BUFx2_ASAP7_75t_L u1 (.A(n), .Y(y));\n"
    append bad "  TAPCELL_ASAP7_75t_L tap0 ();\n  TAPCELL_ASAP7_75t_L tap1 ();\nendmodule\n"
    set nested "module inner(a);\n  input a;\nendmodule\n$head  inner u0 (.a(a));\nendmodule\n"
    foreach {name text} [list good $good bad $bad nested $nested empty "module t;\nendmodule\n"] {
        set channel [open $scratch/$name.v w]
        puts -nonewline $channel $text
        close $channel
    }
    set passed 0
    set failed 0
    foreach {name expected} {good 0 bad 1 nested 1 empty 1 missing 1} {
        set status [catch {exec [info nameofexecutable] [info script] $scratch/$name.v} output]
        if {$status == $expected} {
            puts "ok   $name"
            incr passed
        } else {
            puts "FAIL $name: $output"
            incr failed
        }
    }
    file delete -force $scratch
    puts "$passed passed, $failed failed"
    return [expr {$failed ? 1 : 0}]
}

set paths {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        --limit { set limit [lindex $argv [incr index]] }
        --self-test { exit [self_test] }
        default {
            if {[string match -* $word]} usage
            lappend paths $word
        }
    }
}
if {[llength $paths] != 1} usage
if {[catch {report [lindex $paths 0]} result]} {
    puts stderr "cell_share: $result"
    exit 1
}
exit $result
