# Post-route repair of setup, hold, slew and load in every mode at each
# corner on extracted wires, then an incremental route of what it changed.
# A level sets block_libs, its blocks' views by corner, before this.

set out $::env(BUILD_DIR)/eco
file mkdir $out
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# Cells with master and place, and the pins of each signal net
proc layout_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# libraries and database
read_corner_libraries $eco_corners $out/libraries
dict for {corner lib} $block_libs {
  read_liberty -corner $corner $lib
}
read_db $out/input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# modes
# Each mode is timed with its own constraints, as sign-off does, so the test
# controls stay under case analysis. The first mode takes the scenes of
# define_corners, and every other mode gets one scene a corner.
set ::clock_tree_built 1
set modes {}
foreach sdc $::env(MODE_SDCS) {
  set mode [string trimleft [file extension [file rootname $sdc]] .]
  read_sdc -mode $mode $sdc
  lappend modes $mode
}
foreach mode [lrange $modes 1 end] {
  foreach corner $eco_corners {
    set libs [expr {$corner eq "slow" ? $ss_libs : $ff_libs}]
    foreach lib $macro_libs {
      lappend libs [file join $out libraries [file rootname [file tail $lib]]_$corner.lib]
    }
    if {[dict exists $block_libs $corner]} {
      lappend libs [dict get $block_libs $corner]
    }
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_cells scan_en_tree_*]

lassign [layout_state $block] cells_before nets_before
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
file rename -force $out/timing.rpt $out/timing_before.rpt
puts "eco: modes $modes timed after [elapsed $start] s"

# repair
# Both repairs also change what already meets its limits (hold padding, and
# sharper edges on nets into blocks), which would alter a closed block for
# nothing, so each runs only where a limit or margin is missed.
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
if {[sta::worst_slack_cmd max] * 1e12 < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::worst_slack_cmd min] * 1e12 < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}

# Cells that kept their master and place are locked, so that only new,
# resized and moved cells are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes
lassign [layout_state $block] cells_after nets_after
set added {}
set resized {}
set moved {}
set touched {}
dict for {name after} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $after 0]"
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [lindex $after 0]} {
    lappend resized "$name $master -> [lindex $after 0]"
    lappend touched $name
  }
  if {$location ne [lindex $after 1] || $orient ne [lindex $after 2]} {
    set from [lmap value $location {expr {double($value) / $dbu}}]
    set to [lmap value [lindex $after 1] {expr {double($value) / $dbu}}]
    lappend moved "$name ($from) $orient -> ($to) [lindex $after 2]"
    lappend touched $name
  }
}
set removed {}
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed "$name [lindex $before 0]"
  }
}

# Every net whose pins changed, and every net on a resized or moved cell, is
# routed again from its global route.
set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
foreach name [lsort -unique $touched] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
set rerouted [lsort [dict keys $rerouted]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
puts "eco: repaired and routed globally after [elapsed $start] s"

# detailed route of the changed nets
# The router can stop with DRT-1231, a pin without access, on an untouched
# net beside the change. Such nets lose their wires too, and the route runs
# once more.
if {[llength $rerouted]} {
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/drc_route.rpt -droute_time_limit $route_time_limit -verbose 1} message]} {
      break
    }
    set stuck {}
    if {$attempt == 1 && [string match *DRT-1231* $message]} {
      foreach word [regexp -all -inline {[^\s'",;()]+} $message] {
        set net [$block findNet $word]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend stuck $word
        }
      }
    }
    if {![llength $stuck]} {
      error $message
    }
    lappend rerouted {*}$stuck
    puts "eco: DRT-1231, [llength $stuck] more nets routed again: $stuck"
  }
  puts "eco: detailed route after [elapsed $start] s"
}

# checks
set antennas [check_antennas -report_file $out/antenna.rpt]
detailed_route -check_only -output_drc $out/drc.rpt -verbose 0
set channel [open $out/drc.rpt]
set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
puts "eco: $count router violations, $antennas antenna violations"

# report
set channel [open $out/changes.rpt w]
puts $channel "ECO of $design, modes $modes at corners $eco_corners"
puts $channel "setup margin $eco_setup_margin ps, hold margin $eco_hold_margin ps"
foreach {title items} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
    "cells moved" $moved "nets rerouted" $rerouted] {
  puts $channel "\n$title: [llength $items]"
  foreach item $items {
    puts $channel "  $item"
  }
}
close $channel
puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %s" [llength $added] [llength $removed] \
  [llength $resized] [llength $moved] [expr {[llength $rerouted] ? "[llength $rerouted] nets rerouted" : "nothing to reroute"}]]

if {$count || $antennas} {
  error "eco: the change left $count router violations and $antennas antenna violations"
}
write_db $out/$design.odb

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
report_design_area
puts "eco: done in [elapsed $start] s"
