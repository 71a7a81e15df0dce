# Functional ECO on a routed top: the edits that scripts/eco_patch.py drew
# from the new synthesis, placed in free sites beside their connections and
# routed incrementally. Nothing else moves. The margins and the prefix of the
# new cells come from the settings file that ECO_SETTINGS names.

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source $::env(ECO_SETTINGS)
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/chcomp/open_stage.tcl
set out $::env(BUILD_DIR)/change
file mkdir $out

open_top_stage $out $::env(SDC) 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# state before the edits
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
file rename -force $out/timing.rpt $out/timing_before.rpt

# edits
proc eco_cell {name master x y} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $cell setPlacementStatus PLACED
}

proc eco_connect {name pin net_name} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_remove {name} {
  odb::dbInst_destroy [$::block findInst $name]
}

source $::env(ECO_EDITS)
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Old cells are locked, so only new ones are legalised.
proc legalise_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $::cells_before [$inst getName]] && $status ni {FIXED LOCKED COVER}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Every net whose pins changed is routed again from its global route.
proc route_changes {out} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    if {![dict exists $::nets_routed $name] || [dict get $::nets_routed $name] ne $pins} {
      lappend changed $name
    }
    dict set ::nets_routed $name $pins
  }
  global_route -start_incremental
  foreach name $changed {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  repair_antennas -jumper_only -ratio_margin $::antenna_margin
  detailed_route -output_drc $out/drc_route.rpt -droute_time_limit $::route_time_limit -verbose 1
  return $changed
}

set wanted {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
legalise_new
set farthest 0.0
dict for {name location} $wanted {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] to_x to_y
  set farthest [expr {max($farthest, (abs($to_x - $x) + abs($to_y - $y)) / double($dbu))}]
}
puts [format "change: %d cells placed, at most %.1f um from their wanted place" [dict size $wanted] $farthest]
set nets_routed $nets_before
set rerouted [route_changes $out]
puts "change: first route after [elapsed $start] s"

# repair of the new paths on extracted wires
# Old cells are dont_touch, so repair sizes new cells and adds buffers only.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
file rename -force $out/timing.rpt $out/timing_edited.rpt
set old_cells [lmap inst [$block getInsts] {expr {[dict exists $cells_before [$inst getName]] ? [$inst getName] : [continue]}}]
set_dont_touch [get_cells $old_cells]
repair_design
repair_timing -setup -setup_margin $change_setup_margin
repair_timing -hold -setup_margin $change_setup_margin -hold_margin $change_hold_margin
unset_dont_touch [get_cells $old_cells]
legalise_new
lappend rerouted {*}[route_changes $out]
set rerouted [lsort -unique $rerouted]
puts "change: repaired and routed after [elapsed $start] s"

# checks
set antennas [check_antennas -report_file $out/antenna.rpt]
detailed_route -check_only -output_drc $out/drc.rpt -verbose 0
set channel [open $out/drc.rpt]
set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
puts "change: $count router violations, $antennas antenna violations"

# changes
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set added [lsort $added]
set removed {}
set resized {}
set moved {}
dict for {name before} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed "$name [lindex $before 0]"
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $before 0]} {
    lappend resized "$name [lindex $before 0] -> [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne [lindex $before 1]} {
    lappend moved $name
  }
}
set channel [open $out/changes.rpt w]
puts $channel "Functional ECO of $design from $::env(ECO_EDITS)"
foreach {title items} [list "cells added" [lmap name $added {string cat $name " " [[[$block findInst $name] getMaster] getName]}] \
    "cells removed" $removed "cells resized" $resized "cells moved" $moved "nets rerouted" $rerouted] {
  puts $channel "\n$title: [llength $items]"
  foreach item $items {
    puts $channel "  $item"
  }
}
close $channel
puts "change: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets rerouted"
if {$count || $antennas} {
  error "change: $count router violations and $antennas antenna violations"
}
write_db $out/$design.odb
write_verilog $out/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
report_checks -path_delay max -group_path_count 5 -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold_ends.rpt
report_checks -path_delay max -through [get_pins ${change_prefix}*/*] -format full_clock_expanded -fields {cap slew fanout} > $out/setup_new.rpt
puts "change: done in [elapsed $start] s"
