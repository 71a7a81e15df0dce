# Flat timing of chcomp with every engine copy, one corner and one mode a session

set out [file normalize $::env(OUT)]
set corner $::env(CORNER)
set mode $::env(MODE)
set top_run [file normalize $::env(TOP_RUN)]
set engine_run [file normalize $::env(ENGINE_RUN)]
set plant [expr {[info exists ::env(PLANT)] ? $::env(PLANT) : ""}]
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out

source $root/flow/common/kit.tcl
source $root/flow/common/corners.tcl

set facts [open $out/facts.tsv w]
proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc need {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# libraries
# OpenSTA passes no clock edge through an ICG whose enable or test enable is
# held at 1, so in shift mode every register behind a gate would go untimed.
# The sequential libraries are read from copies without that condition on the
# gate's clock-to-output arc, as sign-off reads them.
set gate_condition {(timing_type : combinational[a-z_]*;)\s*\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $out/liberty
foreach lib [expr {$corner eq "SS" ? $ss_libs : $ff_libs}] {
  need $lib
  if {[string match *_SEQ_* [file tail $lib]]} {
    set channel [open $lib rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $lib]} {
      set text [zlib gunzip $text]
    }
    set count [regsub -all $gate_condition $text {\1} text]
    if {$count == 0} {
      error "no clock gate condition found in $lib"
    }
    set lib $out/liberty/[file rootname [file tail $lib]]
    if {![string match *.lib $lib]} {
      append lib .lib
    }
    set channel [open $lib wb]
    puts -nonewline $channel $text
    close $channel
    fact gate_conditions [file tail $lib] $count
  }
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty [need $lib]
}

# netlists
set engine_netlist [need $engine_run/layout/final.v]
set top_netlist [need $top_run/layout/final.v]
read_verilog $engine_netlist
read_verilog $top_netlist
if {![link_design -hier -no_black_boxes chcomp]} {
  error "chcomp does not link: a cell is in no Liberty file read"
}

set engines [lsort -dictionary [lmap cell [get_cells -filter "ref_name == chcomp_engine" *] {get_full_name $cell}]]
fact engines {*}$engines

# parasitics
proc read_parasitics {} {
  read_spef [need $::top_run/parasitics/$::corner.spef]
  foreach engine $::engines {
    if {"spef" in $::plant && $engine eq [lindex $::engines end]} {
      continue
    }
    read_spef -path $engine [need $::engine_run/parasitics/$::corner.spef]
  }
}
read_parasitics

# constraints
# The port budgets count from the mean clock arrival at the registers, which
# wants the parasitics in place. A load set after them is timed wrongly until
# they are read again, so they are read once more after the SDC.
set ::clock_tree_built 1

# Sign-off times the top with the engines as macros, so none of their
# registers counts towards the mean arrival. While the SDC is read, the
# budget helper is given the top's own registers only, to keep the same
# reference flop as sign-off.
namespace eval ::clock_arrival {}
proc ::clock_arrival::all_registers {args} {
  lmap pin [::all_registers {*}$args] {
    if {[lindex [split [get_full_name $pin] /] 0] in $::engines} continue
    set pin
  }
}
read_sdc [need $root/constraints/chcomp.$mode.sdc]
foreach clock [all_clocks] {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    error "no reference flop for the port budgets of [get_name $clock]"
  }
  fact port_reference [get_name $clock] [get_full_name [lindex $reference $at+1]]
}
rename ::clock_arrival::all_registers {}

# The SRAMs sit inside the engines, so their typical-view derate comes from
# the engine's SDC of the same mode.
set channel [open [need $root/constraints/chcomp_engine.$mode.sdc]]
set sram_derates 0
foreach line [split [read $channel] \n] {
  if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
    eval $line
    incr sram_derates
  }
}
close $channel
fact sram_derates $sram_derates

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

if {"clock" in $plant} {
  set_clock_uncertainty -setup 1000 [get_clocks clk]
}
foreach fault $plant {
  fact planted $fault
}

read_parasitics

# parasitic coverage
# Drivers without a net or without a load have nothing to time, so only a
# driver that reaches some input pin or output port counts as unannotated.
proc loaded {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  foreach net [get_nets -quiet -of_objects $object] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] in {input bidirect}} {
        return 1
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] in {output bidirect}} {
        return 1
      }
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set found [regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $annotation]
if {$found != 2} {
  error "report_parasitic_annotation gave no counts"
}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found } $line] || [string trim $line] eq ""} {
    continue
  }
  set name [string map {\\ {}} [string trim $line]]
  if {[loaded $name]} {
    fact unannotated $name
  } else {
    incr unloaded
  }
}
fact unloaded_unannotated $unloaded

# constraint checks
# check_setup also lists ports and pins whose only bound is a max delay, such
# as the asynchronous resets in func, and inputs that drive nothing. Each of
# those is kept only if every path through it has a finite slack.
proc bounded {side object} {
  set ends [sta::find_timing_paths $side $object -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      return 0
    }
  }
  return 1
}

proc judge_setup_item {kind name} {
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  if {$kind eq "unconstrained endpoints" && $port ne "" && [get_property $port direction] eq "input"} {
    return [expr {[loaded $name] ? "open" : "no load"}]
  }
  if {$kind eq "unconstrained endpoints" && $pin ne ""} {
    return [expr {[bounded -to $pin] ? "max delay" : "open"}]
  }
  if {$kind eq "input ports missing set_input_delay" && $port ne ""} {
    return [expr {[bounded -from $port] ? "max delay" : "open"}]
  }
  return open
}

with_output_to_variable setup_check {check_setup -verbose}
set channel [open $out/check_setup.rpt w]
puts -nonewline $channel $setup_check
close $channel
set kind ""
foreach line [split $setup_check \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count kind]} {
    fact check_setup_count $kind $count
  } elseif {$kind eq ""} {
    fact check_setup_line $line
  } else {
    fact check_setup $kind $line [judge_setup_item $kind $line]
  }
}

# slack
set ps [expr {[sta::time_sta_ui 1e-12]}]
foreach {side check} {max setup min hold} {
  fact worst_$check [format %.3f [expr {[worst_slack -$side] / $ps}]]
  fact tns_$check [format %.3f [expr {[total_negative_slack -$side] / $ps}]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $out/hold.rpt

# worst slack by level
foreach {side check} {max setup min hold} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set level [expr {[regexp {^(u_engine\d+)/} $pin -> engine] ? $engine : "top"}]
    set slack [expr {[get_property $end slack] / $ps}]
    if {![dict exists $worst $level] || $slack < [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slack [get_full_name [get_property $end startpoint]] $pin]
    }
  }
  foreach level [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $level] slack start pin
    fact level_$check $level [format %.3f $slack] $start $pin
  }
}

fact done
close $facts
