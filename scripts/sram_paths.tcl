#!/usr/bin/env tclsh
# Worst setup and hold paths into and out of the engine's SRAMs, from its hand-off views

set level chcomp_engine

proc usage {} {
    puts stderr "usage: sram_paths.tcl \[--corners LIST\] \[--threads N\] \[--signoff RUN\] --out DIR HANDOFF_DIR"
    puts stderr "       sram_paths.tcl --self-test --out DIR HANDOFF_DIR"
    exit 2
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# session output
# The section holds one line for each check and direction, and nothing else
# but the timer's warnings.
proc read_section {text corner} {
    set paths [dict create]
    set state before
    foreach line [split $text \n] {
        switch -- $state {
            before {
                if {$line eq "sram_paths: begin $corner"} { set state inside }
            }
            inside {
                if {[regexp {^path (setup|hold) (into|out) (-?[0-9]+\.[0-9]+) (\S+) (\S+)$} $line -> check direction slack from to]} {
                    if {[dict exists $paths $check,$direction]} { error "second $check path $direction" }
                    dict set paths $check,$direction [list $slack $from $to]
                } elseif {[regexp {^path (setup|hold) (into|out) none$} $line -> check direction]} {
                    error "no $check path $direction of the SRAMs"
                } elseif {[regexp {^sram_paths: end (\d+) (\d+)$} $line -> data outputs]} {
                    if {$data == 0 || $outputs == 0} { error "no SRAM pins found" }
                    set state after
                } elseif {$line ne "" && ![string match Warning* $line]} {
                    error "unparsed line: [string range $line 0 119]"
                }
            }
        }
    }
    if {$state ne "after"} { error "section for $corner [expr {$state eq "before" ? "not found" : "not closed"}]" }
    if {[dict size $paths] != 4} { error "[dict size $paths] of 4 paths reported" }
    return $paths
}

proc run_corner {handoff corner threads log} {
    global level
    foreach extension {v spef func.sdc} {
        set file $handoff/$level.$extension
        if {![file isfile $file]} { fail "$corner: $file is missing" }
    }
    array set ::env [list SRAM_PATHS_SESSION 1 SRAM_PATHS_HANDOFF $handoff SRAM_PATHS_CORNER $corner LAYOUT_THREADS $threads]
    set timer [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
    set status [catch {exec $timer -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1}]
    unset ::env(SRAM_PATHS_SESSION)

    set text [read [set channel [open $log]]]
    close $channel
    if {[regexp -line {^Error.*$} $text line]} { fail "$corner: $line (log $log)" }
    if {$status} { fail "$corner: the timing session exited with an error (log $log)" }
    if {[catch {read_section $text $corner} paths]} { fail "$corner: $paths (log $log)" }
    return $paths
}

# sign-off endpoints
# The sign-off run keeps the worst path of every endpoint with its start, which
# is exact for paths that end at an SRAM pin. A path out of an SRAM shows only
# where it is the worst path of its endpoint, so those figures are bounds.
proc signoff_worst {tsv} {
    if {![file isfile $tsv]} { fail "$tsv is missing" }
    set worst [dict create]
    set channel [open $tsv]
    set number 0
    set count 0
    while {[gets $channel line] >= 0} {
        incr number
        if {![string match slack\t* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            close $channel
            fail "$tsv line $number: unparsed slack line"
        }
        lassign $fields kind side check clock slack to from
        incr count
        if {$check ni {setup hold}} continue
        foreach direction {into out} pin [list $to $from] {
            if {![string match *.u_macro/* $pin]} continue
            set key $check,$direction
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $from $to]
            }
        }
    }
    close $channel
    if {!$count} { fail "$tsv holds no slack lines" }
    return $worst
}

proc measure {handoff corners threads signoff out} {
    file mkdir $out
    set report [open $out/sram_paths.txt w]
    set heading [format "%-9s  %-7s  %-5s  %-4s  %9s  %s" source corner check dir slack_ps path]
    puts $report $heading
    puts $heading
    foreach corner $corners {
        set paths [run_corner $handoff $corner $threads $out/$corner.log]
        dict for {key path} $paths {
            lassign [split $key ,] check direction
            lassign $path slack from to
            set line [format "%-9s  %-7s  %-5s  %-4s  %9.2f  %s -> %s" handoff $corner $check $direction $slack $from $to]
            puts $report $line
            puts $line
        }
    }
    if {$signoff ne ""} {
        foreach corner {SS FF} {
            set worst [signoff_worst $signoff/timing/func/$corner/sta.tsv]
            foreach key {setup,into setup,out hold,into hold,out} {
                lassign [split $key ,] check direction
                if {[dict exists $worst $key]} {
                    lassign [dict get $worst $key] slack from to
                    set line [format "%-9s  %-7s  %-5s  %-4s  %9.2f  %s -> %s" sign-off $corner $check $direction [expr {$slack * 1000.0}] $from $to]
                } else {
                    set line [format "%-9s  %-7s  %-5s  %-4s  %9s  no endpoint's worst path" sign-off $corner $check $direction -]
                }
                puts $report $line
                puts $line
            }
        }
    }
    close $report
    puts "sram_paths: figures in $out/sram_paths.txt (sign-off rows out of an SRAM are bounds)"
    return 0
}

# Sections with a bad line, a missing path or no end must be refused, and a
# hand-off folder without the SPEF must stop the run before the timer starts.
proc self_test {handoff out} {
    global level
    set good "sram_paths: begin slow\nWarning: a warning\n"
    foreach check {setup hold} {
        foreach direction {into out} {
            append good "path $check $direction 12.50 a/QN b/addr_in\[0\]\n"
        }
    }
    append good "sram_paths: end 386 320\n"
    set failed 0
    foreach {name text verdict} [list \
        clean $good pass \
        "unparsed line" [string map {"12.50 a/QN" "12.5ps a/QN"} $good] fail \
        "path missing" [regsub {path hold out [^\n]*\n} $good ""] fail \
        "not closed" [regsub {sram_paths: end[^\n]*\n} $good ""] fail] {
        set outcome [expr {[catch {read_section $text slow}] ? "fail" : "pass"}]
        puts "[expr {$outcome eq $verdict ? "ok  " : "FAIL"}] section $name: $outcome"
        incr failed [expr {$outcome ne $verdict}]
    }

    set copy [file normalize $out/self_test/handoff]
    file delete -force $copy
    file mkdir $copy
    foreach extension {v func.sdc} {
        file link -symbolic $copy/$level.$extension [file normalize $handoff/$level.$extension]
    }
    set status [catch {exec [info nameofexecutable] [info script] --corners slow --out $out/self_test/run $copy} output]
    set stopped [expr {$status && [regexp {FAIL slow: \S+\.spef is missing} $output]}]
    puts [expr {$stopped ? "ok   missing SPEF stops the run" : "FAIL missing SPEF: exit status $status, output: $output"}]
    incr failed [expr {!$stopped}]
    puts "sram_paths self-test: $failed cases not as expected"
    return [expr {$failed ? 1 : 0}]
}

proc main {argv} {
    set options [dict create --corners {slow fast} --threads 1 --signoff "" --out ""]
    set self_test 0
    while {[string match --* [lindex $argv 0]]} {
        set argv [lassign $argv option]
        if {$option eq "--self-test"} {
            set self_test 1
        } elseif {[dict exists $options $option] && [llength $argv]} {
            set argv [lassign $argv value]
            dict set options $option $value
        } else {
            usage
        }
    }
    set out [dict get $options --out]
    if {[llength $argv] != 1 || $out eq ""} usage
    set handoff [file normalize [lindex $argv 0]]
    if {$self_test} { return [self_test $handoff $out] }
    if {![info exists ::env(PLATFORM_DIR)]} { fail "PLATFORM_DIR must name the kit's platform folder" }
    return [measure $handoff [dict get $options --corners] [dict get $options --threads] [dict get $options --signoff] $out]
}

# timing session
# sta passes no script arguments, so the inputs come in the environment.
proc session {} {
    global level
    set handoff $::env(SRAM_PATHS_HANDOFF)
    set corner $::env(SRAM_PATHS_CORNER)
    if {[info commands set_thread_count] eq ""} {
        interp alias {} set_thread_count {} sta::set_thread_count
    }
    foreach file {kit.tcl corners.tcl} {
        uplevel #0 [list source [file join [file dirname [info script]] .. flow common $file]]
    }

    read_view_corner $corner
    read_verilog $handoff/$level.v
    link_design $level
    read_spef $handoff/$level.spef
    read_sdc $handoff/$level.func.sdc

    set srams [get_cells -quiet -filter {ref_name =~ fakeram*} *]
    set data [get_pins -quiet -of_objects $srams -filter {direction == input && is_clock == 0}]
    set outputs [get_pins -quiet -of_objects $srams -filter {direction == output}]

    puts "sram_paths: begin $corner"
    foreach check {setup hold} side {max min} {
        foreach direction {into out} option {-to -through} pins [list $data $outputs] {
            set ends [expr {[llength $pins] ? [find_timing_paths $option $pins -path_delay $side -group_path_count 1] : {}}]
            if {![llength $ends]} {
                puts "path $check $direction none"
                continue
            }
            set end [lindex $ends 0]
            puts [format "path %s %s %.2f %s %s" $check $direction [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    puts "sram_paths: end [llength $data] [llength $outputs]"
}

if {[info exists ::env(SRAM_PATHS_SESSION)]} {
    session
} else {
    exit [main $argv]
}
