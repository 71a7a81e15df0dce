#!/usr/bin/env tclsh
# Clock insertion delay and skew at the port registers of the engine and the top, from the hand-off views

set engine chcomp_engine
set top chcomp

proc usage {} {
    puts stderr "usage: clock_latency.tcl \[--corners LIST\] \[--threads N\] --out DIR HANDOFF_DIR"
    puts stderr "       clock_latency.tcl --self-test --out DIR HANDOFF_DIR"
    exit 2
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# session lines
# Every line between the opening and closing line of a session's section must
# match one of these, or the section is refused.
proc parse_section {text} {
    set entries {}
    set opened 0
    set closed 0
    foreach line [split $text \n] {
        if {[regexp {^clock_latency: begin (\S+) (\S+)$} $line -> level corner]} {
            set opened 1
            continue
        }
        if {!$opened || $closed} continue
        set number {-?[0-9]+(?:\.[0-9]+)?}
        if {[regexp "^register (\\S+) (\\S+) (\\S+) ($number)\$" $line -> port clock pin arrival]} {
            lappend entries [list register $port $clock $pin $arrival]
        } elseif {[regexp "^block (\\S+) (\\S+) (\\S+) (\\S+) ($number)\$" $line -> port clock instance pin arrival]} {
            lappend entries [list block $port $clock $instance $pin $arrival]
        } elseif {[regexp {^other (\S+) (\S+)$} $line -> port pin]} {
            lappend entries [list other $port $pin]
        } elseif {[regexp {^unused (\S+)$} $line -> port]} {
            lappend entries [list unused $port]
        } elseif {[regexp {^clock_latency: end (\d+)$} $line -> count]} {
            if {$count != [llength $entries]} {
                error "section closed with $count entries, [llength $entries] read"
            }
            set closed 1
        } elseif {[regexp {^(Warning|Error)} $line] || $line eq ""} {
            continue
        } else {
            error "unparsed line in the section: [string range $line 0 119]"
        }
    }
    if {!$opened} { error "no section found" }
    if {!$closed} { error "section not closed" }
    return $entries
}

proc run_session {handoff level corner threads log} {
    global engine
    set needed [list $handoff/$level/$level.v $handoff/$level/$level.spef $handoff/$level/$level.func.sdc]
    if {$level ne $engine} {
        lappend needed $handoff/$engine/$engine.$corner.lib
    }
    foreach file $needed {
        if {![file isfile $file]} { fail "$level $corner: $file is missing" }
    }

    set ::env(CLOCK_LATENCY_SESSION) 1
    set ::env(CLOCK_LATENCY_HANDOFF) $handoff
    set ::env(CLOCK_LATENCY_LEVEL) $level
    set ::env(CLOCK_LATENCY_CORNER) $corner
    set ::env(LAYOUT_THREADS) $threads
    set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
    set status [catch {exec $sta -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1}]
    unset ::env(CLOCK_LATENCY_SESSION)

    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^Error} $line]} { fail "$level $corner: $line (log $log)" }
    }
    if {$status} { fail "$level $corner: the timing session exited with an error (log $log)" }
    if {[string first "clock_latency: begin $level $corner\n" $text] < 0} {
        fail "$level $corner: the session reported another level or corner (log $log)"
    }
    if {[catch {parse_section $text} entries]} { fail "$level $corner: $entries (log $log)" }
    return $entries
}

# Port group, the name up to its first underscore
proc interface {port} {
    regsub {\[.*$} $port {} name
    return [lindex [split $name _] 0]
}

# Arrivals by clock and interface, plus one set per clock over every interface,
# each register counted once
proc collect {entries engine_arrivals} {
    set arrivals [dict create]
    foreach entry $entries {
        switch -- [lindex $entry 0] {
            register {
                lassign $entry kind port clock pin arrival
                set registers [list $pin $arrival]
            }
            block {
                lassign $entry kind port clock instance pin offset
                if {![dict exists $engine_arrivals $pin]} {
                    error "$instance/$pin has no registers in the engine's own figures"
                }
                set registers {}
                dict for {register arrival} [dict get $engine_arrivals $pin] {
                    lappend registers $instance/$register [expr {$offset + $arrival}]
                }
            }
            other -
            unused continue
        }
        foreach key [list [list $clock [interface $port]] [list $clock all]] {
            foreach {register arrival} $registers {
                dict set arrivals $key $register $arrival
            }
        }
    }
    return $arrivals
}

# The engine's registers and arrivals by its port name, for the top's paths that end inside an engine
proc arrivals_by_port {entries} {
    set ports [dict create]
    foreach entry $entries {
        if {[lindex $entry 0] eq "register"} {
            lassign $entry kind port clock pin arrival
            dict set ports $port $pin $arrival
        }
    }
    return $ports
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [format "%6d  %7.1f  %7.1f  %7.1f  %6.1f" [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc measure {handoff corners threads out} {
    global engine top
    file mkdir $out
    set report [open $out/clock_latency.txt w]
    set heading [format "%-13s  %-5s  %-9s  %-7s  %6s  %7s  %7s  %7s  %6s" \
        level clock interface corner regs min mean max skew]
    puts $report $heading
    puts $heading
    foreach corner $corners {
        set engine_entries [run_session $handoff $engine $corner $threads $out/$engine.$corner.log]
        set top_entries [run_session $handoff $top $corner $threads $out/$top.$corner.log]
        set engine_ports [arrivals_by_port $engine_entries]
        foreach level [list $engine $top] entries [list $engine_entries $top_entries] {
            if {[catch {collect $entries $engine_ports} arrivals]} { fail "$level $corner: $arrivals" }
            if {![dict size $arrivals]} { fail "$level $corner: no port registers found" }
            set others [llength [lsearch -all -index 0 $entries other]]
            set unused [lmap entry [lsearch -all -inline -index 0 $entries unused] {lindex $entry 1}]
            foreach key [lsort [dict keys $arrivals]] {
                lassign $key clock group
                set line [format "%-13s  %-5s  %-9s  %-7s  %s" $level $clock $group $corner \
                    [summary [dict values [dict get $arrivals $key]]]]
                puts $report $line
                puts $line
            }
            puts "$level $corner: $others port endpoints are not registers, [llength $unused] ports reach no endpoint ([join $unused { }])"
        }
    }
    close $report
    puts "clock_latency: figures in $out/clock_latency.txt (ps, rising edge, no OCV derate)"
    return 0
}

# A made-up section must parse and a garbled copy of it must not, and a hand-off
# folder without the engine's SPEF must stop the run before any session.
proc self_test {handoff out} {
    global engine
    set failed 0
    set clean "clock_latency: begin $engine slow\nregister ing_valid clk u_a/CLK 201.5\nblock scan_in\[0\] clk u_engine0 scan_in\[0\] 260.0\nother rst_n _1_/B\nclock_latency: end 3\n"
    set garbled [string map {"201.5" "n/a"} $clean]
    foreach {name text expected} [list clean $clean pass garbled $garbled fail truncated [string range $clean 0 end-20] fail] {
        set outcome [expr {[catch {parse_section $text}] ? "fail" : "pass"}]
        puts "[expr {$outcome eq $expected ? "ok  " : "FAIL"}] section $name: $outcome"
        incr failed [expr {$outcome ne $expected}]
    }

    set copy [file normalize $out/self_test/handoff]
    file delete -force $copy
    file mkdir $copy/$engine
    foreach file [glob -nocomplain $handoff/$engine/$engine.v $handoff/$engine/$engine.func.sdc] {
        file link -symbolic $copy/$engine/[file tail $file] [file normalize $file]
    }
    set status [catch {exec [info nameofexecutable] [info script] --corners slow --out $out/self_test/run $copy} output]
    if {$status && [regexp {FAIL chcomp_engine slow: \S+\.spef is missing} $output]} {
        puts "ok   missing SPEF stops the run"
    } else {
        puts "FAIL missing SPEF: exit status $status, output: $output"
        incr failed
    }
    puts "clock_latency self-test: $failed cases not as expected"
    return [expr {$failed ? 1 : 0}]
}

proc main {argv} {
    set corners {slow typical fast}
    set threads 1
    set out ""
    set self_test 0
    while {[string match --* [lindex $argv 0]]} {
        set argv [lassign $argv option]
        switch -- $option {
            --corners { set argv [lassign $argv corners] }
            --threads { set argv [lassign $argv threads] }
            --out { set argv [lassign $argv out] }
            --self-test { set self_test 1 }
            default usage
        }
    }
    if {[llength $argv] != 1 || $out eq ""} usage
    set handoff [file normalize [lindex $argv 0]]
    if {$self_test} {
        return [self_test $handoff $out]
    }
    if {![info exists ::env(PLATFORM_DIR)]} { fail "PLATFORM_DIR must name the kit's platform folder" }
    return [measure $handoff $corners $threads $out]
}

# timing session
# sta runs this file with its inputs in the environment, since it passes no
# script arguments. Fill and tap cells have no timing view and link as black boxes.
proc session {} {
    global engine
    set handoff $::env(CLOCK_LATENCY_HANDOFF)
    set level $::env(CLOCK_LATENCY_LEVEL)
    set corner $::env(CLOCK_LATENCY_CORNER)
    if {[info commands set_thread_count] eq ""} {
        interp alias {} set_thread_count {} sta::set_thread_count
    }
    uplevel #0 [list source [file join [file dirname [info script]] .. flow common kit.tcl]]
    uplevel #0 [list source [file join [file dirname [info script]] .. flow common corners.tcl]]

    read_view_corner $corner
    if {$level ne $engine} {
        read_liberty $handoff/$engine/$engine.$corner.lib
    }
    read_verilog $handoff/$level/$level.v
    link_design $level
    read_spef $handoff/$level/$level.spef
    read_sdc $handoff/$level/$level.func.sdc

    # Report the nominal tree, so drop the constraints' OCV derates.
    unset_timing_derate

    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set blocks [dict create]
    foreach cell [get_cells -quiet -filter "ref_name == $engine"] {
        dict set blocks [get_full_name $cell] 1
    }

    # The test controls are held by case analysis in this mode and have no port path.
    set skip {scan_en test_mode}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skip [get_full_name $source]
        }
    }

    puts "clock_latency: begin $level $corner"
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $skip || [get_property $port direction] ni {input output}} continue
        set found 0
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
            set through [get_fanin -to $port -flat]
        }
        foreach pin $ends {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $blocks $cell]} {
                set clock_pin [dict get $clock_pins $cell]
                if {[get_property $port direction] eq "input"} {
                    set block_pins [list $pin]
                } else {
                    set block_pins {}
                    foreach each $through {
                        if {[get_full_name [get_cells -of_objects $each]] eq $cell && [get_property $each direction] eq "output"} {
                            lappend block_pins $each
                        }
                    }
                }
                foreach block_pin $block_pins {
                    puts [format "block %s %s %s %s %.2f" $name [get_name [get_property $clock_pin clocks]] \
                        $cell [get_property $block_pin lib_pin_name] [get_property $clock_pin arrival_max_rise]]
                    incr count
                    incr found
                }
            } elseif {[dict exists $clock_pins $cell]} {
                set clock_pin [dict get $clock_pins $cell]
                puts [format "register %s %s %s %.2f" $name [get_name [get_property $clock_pin clocks]] \
                    [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]]
                incr count
                incr found
            } else {
                puts "other $name [get_full_name $pin]"
                incr count
            }
        }
        if {![llength $ends]} {
            puts "unused $name"
            incr count
        } elseif {!$found} {
            puts "port $name reaches no register"
        }
    }
    puts "clock_latency: end $count"
}

if {[info exists ::env(CLOCK_LATENCY_SESSION)]} {
    session
} else {
    exit [main $argv]
}
