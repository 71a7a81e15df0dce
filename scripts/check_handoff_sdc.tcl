#!/usr/bin/env tclsh
# Read each hand-off SDC back into a fresh timing session with the hand-off netlist, SPEF and Liberty.

proc usage {} {
    puts stderr "usage: check_handoff_sdc.tcl \[--corners LIST\] \[--modes LIST\] \[--blocks LIST\] \[--threads N\] --logs DIR HANDOFF_DIR LEVEL"
    puts stderr "       check_handoff_sdc.tcl --self-test --logs DIR HANDOFF_DIR LEVEL"
    exit 2
}

proc main {argv} {
    global modes corners blocks threads logs handoff level
    set modes {func shift}
    set corners {slow typical fast}
    set blocks {}
    set threads 1
    set logs ""
    set self_test 0
    set words $argv
    while {[string match --* [lindex $words 0]]} {
        set words [lassign $words option]
        switch -- $option {
            --self-test { set self_test 1 }
            --corners { set words [lassign $words corners] }
            --modes { set words [lassign $words modes] }
            --blocks { set words [lassign $words blocks] }
            --threads { set words [lassign $words threads] }
            --logs { set words [lassign $words logs] }
            default usage
        }
    }
    if {[llength $words] != 2 || $logs eq ""} usage
    lassign $words handoff level
    if {![info exists ::env(PLATFORM_DIR)]} {
        puts stderr "check_handoff_sdc: PLATFORM_DIR must name the kit's platform folder"
        return 2
    }
    return [expr {$self_test ? [self_test] : [check_all]}]
}

# Warnings that the clean hand-off shows: ASAP7's Liberty has timing groups on output
# pins (STA 1212), and fill and tap cells have no timing view, so they link as black boxes.
set known {
    {^Warning 1212: .* timing group from output port\.$}
    {^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found\. Creating black box for \S+\.$}
}

proc known_warning {line} {
    foreach pattern $::known {
        if {[regexp $pattern $line]} { return 1 }
    }
    return 0
}

# The sign-off installation, from the command on PATH
proc install_root {} {
    set path [auto_execok signoff]
    if {$path eq ""} { return "" }
    set path [lindex $path 0]
    while {[file type $path] eq "link"} {
        set path [file join [file dirname $path] [file readlink $path]]
    }
    return [file dirname [file dirname [file normalize $path]]]
}

# Lines of the SDC that name /opt or the installation, source a file, or set a port delay without its reference pin
proc text_faults {sdc} {
    set root [install_root]
    set channel [open $sdc]
    set number 0
    set faults {}
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {/opt\M} $line] || ($root ne "" && [string first $root $line] >= 0)} {
            lappend faults "line $number names an installation path: [string range $line 0 119]"
        } elseif {[regexp {^\s*source\M} $line]} {
            lappend faults "line $number sources another file: [string range $line 0 119]"
        } elseif {[regexp {^\s*set_(input|output)_delay\M} $line] && ![string match {*-reference_pin *} $line]} {
            lappend faults "line $number has a port delay without a reference pin: [string range $line 0 119]"
        }
    }
    close $channel
    return $faults
}

proc check_one {mode corner} {
    global handoff level blocks threads logs
    set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
    set name "$level $mode $corner"
    set sdc $handoff/$level/$level.$mode.sdc
    set needed [list $handoff/$level/$level.v $handoff/$level/$level.spef $sdc]
    foreach block $blocks {
        lappend needed $handoff/$block/$block.$corner.lib
    }
    foreach file $needed {
        if {![file isfile $file]} {
            puts "FAIL $name: $file is missing"
            return 1
        }
    }
    set faults [text_faults $sdc]
    if {[llength $faults]} {
        puts "FAIL $name: [llength $faults] lines of $sdc, not read back"
        foreach fault [lrange $faults 0 4] { puts "  $fault" }
        return 1
    }

    file mkdir $logs
    set log $logs/$level.$mode.$corner.log
    set ::env(HANDOFF_SESSION) 1
    set ::env(HANDOFF_DIR) $handoff
    set ::env(HANDOFF_LEVEL) $level
    set ::env(HANDOFF_MODE) $mode
    set ::env(HANDOFF_CORNER) $corner
    set ::env(HANDOFF_BLOCKS) $blocks
    set ::env(LAYOUT_THREADS) $threads
    set failed [catch {exec $sta -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1} message]
    unset ::env(HANDOFF_SESSION)

    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set bad {}
    set ignored 0
    set slacks {}
    set done 0
    foreach line $lines {
        if {[regexp {^(Warning|Error)} $line]} {
            if {[known_warning $line]} {
                incr ignored
            } else {
                lappend bad $line
            }
        } elseif {[regexp {^worst slack (max|min) (\S+)} $line -> side value]} {
            lappend slacks "$side $value"
        } elseif {$line eq "session: done"} {
            set done 1
        }
    }
    if {$failed || !$done || [llength $bad]} {
        set why [expr {$done ? "" : ", the session did not finish"}]
        puts "FAIL $name: [llength $bad] warnings or errors$why (log $log)"
        foreach line [lrange $bad 0 4] { puts "  $line" }
        if {$failed && ![llength $bad]} { puts "  [lindex [split $message \n] 0]" }
        return 1
    }
    puts "ok   $name: worst slack [join $slacks {, }] ps, $ignored known warnings"
    return 0
}

proc check_all {} {
    set failed 0
    foreach mode $::modes {
        foreach corner $::corners {
            incr failed [check_one $mode $corner]
        }
    }
    set total [expr {[llength $::modes] * [llength $::corners]}]
    puts "check_handoff_sdc: $::level, $failed of $total read-backs failed"
    return [expr {$failed ? 1 : 0}]
}

# Copies of the level with one fault each, read back at the slow corner in the
# functional mode. Only the clean copy may pass, and each other copy must fail
# for its own fault.
proc self_test {} {
    global handoff level logs
    set scratch [file normalize $logs/self_test]
    file delete -force $scratch
    set source $handoff/$level/$level.func.sdc
    if {![file isfile $source]} {
        puts "FAIL self-test: $source is missing"
        return 1
    }
    set channel [open $source]
    set text [read $channel]
    close $channel

    set renamed $text
    if {![regsub {(\nset_input_delay [^\n]*\[get_ports \{)([^\}]+)\}} $renamed "\\1\\2_renamed\}" renamed]} {
        puts "FAIL self-test: $source has no input delay on a port to rename"
        return 1
    }
    set cases [list \
        clean {} $text {} \
        "renamed port" {port '[^']*_renamed' not found} $renamed {} \
        "missing SPEF" {\.spef is missing} $text spef \
        "sign-off helper sourced" {names an installation path} "source /opt/signoff/sdc.tcl\n$text" {}]

    set failed 0
    set number 0
    foreach {name reason sdc missing} $cases {
        set copy $scratch/case[incr number]
        file mkdir $copy/$level
        foreach extension {v spef} {
            if {$extension ne $missing} {
                file link -symbolic $copy/$level/$level.$extension [file normalize $handoff/$level/$level.$extension]
            }
        }
        set channel [open $copy/$level/$level.func.sdc w]
        puts -nonewline $channel $sdc
        close $channel
        set status [catch {exec [info nameofexecutable] [info script] --corners slow --modes func \
            --logs $copy/logs $copy $level} output options]
        set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
        if {![string is integer -strict $code]} { set code 99 }
        if {$reason eq "" ? $code == 0 : $code == 1 && [regexp $reason $output]} {
            puts "ok   $name (exit $code)"
        } else {
            puts "FAIL $name: exit $code, expected [expr {$reason eq "" ? {a pass} : "a failure on '$reason'"}]"
            puts $output
            incr failed
        }
    }
    puts "check_handoff_sdc self-test: [expr {$number - $failed}] of $number cases as expected"
    return [expr {$failed ? 1 : 0}]
}

# A session when sta runs this file, the driver otherwise. The driver passes
# everything through the environment, since sta takes no script arguments.
if {[info exists ::env(HANDOFF_SESSION)]} {
    set dir $::env(HANDOFF_DIR)
    set level $::env(HANDOFF_LEVEL)
    set corner $::env(HANDOFF_CORNER)
    if {[info commands set_thread_count] eq ""} {
        interp alias {} set_thread_count {} sta::set_thread_count
    }
    source [file join [file dirname [info script]] .. flow common kit.tcl]
    source $flow_dir/common/corners.tcl

    read_view_corner $corner
    foreach block $::env(HANDOFF_BLOCKS) {
        read_liberty $dir/$block/$block.$corner.lib
    }
    read_verilog $dir/$level/$level.v
    link_design $level
    read_spef $dir/$level/$level.spef
    read_sdc $dir/$level/$level.$::env(HANDOFF_MODE).sdc

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "session: done"
} else {
    exit [main $argv]
}
