# Scan ECO on the routed top: every register that is not a scan flop is
# rebuilt in place as its scan twin and linked into the clk chain where it
# adds the least wire. Only the rebuilt registers move.

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] eco_scan_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/chcomp/open_stage.tcl
set out $::env(BUILD_DIR)/scan
file mkdir $out

open_top_stage $out $::env(SDC) 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc pin_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SE] ne "NULL"}]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# state before the ECO
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [pin_state]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
file rename -force $out/timing.rpt $out/timing_before.rpt

# registers off the chains
set places {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE" && ![is_scan_flop $inst]} {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}
if {[dict size $places] == 0} {
  error "scan: every register is a scan flop already"
}
puts "scan: [dict size $places] registers are not scan flops"

# The clk chain as it stands, each member with the place of what feeds its
# scan input (a flop or the chain's input port).
proc link_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set driver [lsearch -inline -all -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
    if {[llength $driver] != 1} {
      error "scan: link net [$net getName] has [llength $driver] drivers"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [inst_center $inst]
    }
    set inputs [lsearch -inline -all -not -exact [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $inputs] != 1} {
      error "scan: link net [$net getName] is driven by [$inst getName], which is not a buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

set members {}
set feeds {}
foreach cell [all_registers -clock $scan_eco_clock -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [is_scan_flop $inst]} {
    dict set members [$inst getName] [inst_center $inst]
    dict set feeds [$inst getName] [link_source [$inst findITerm SI]]
  }
}
puts "scan: clk chain of [dict size $members] flops before the ECO"

# twins in place, then legalised with every other cell locked
set swapped [swap_scan_flops $block]
if {$swapped != [dict size $places]} {
  error "scan: $swapped flops swapped for [dict size $places] registers off the chains"
}
dict for {name place} $places {
  set flop [$block findInst $name]
  $flop setOrient [lindex $place 1]
  $flop setLocation {*}[lindex $place 0]
  $flop setPlacementStatus PLACED
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Every cell of the start is locked but the twins, so that only twins and
# new cells are legalised.
proc legalise_twins {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::cells_before [$inst getName]] && ![dict exists $::places [$inst getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalise_twins
set farthest 0.0
dict for {name place} $places {
  set moved [distance [lindex $place 0] [[$block findInst $name] getLocation]]
  set farthest [expr {max($farthest, double($moved) / $dbu)}]
}
puts [format "scan: %d twins placed, at most %.2f um from their old place" [dict size $places] $farthest]

# links
# Each twin goes in front of the chain member where it adds the least wire,
# and takes the scan enable of the nearest old member, so the enable tree
# keeps its buffers.
set old_members $members
set inserted {}
foreach name [lsort [dict keys $places]] {
  set flop [$block findInst $name]
  set here [inst_center $flop]
  set best {}
  set best_cost 0
  dict for {member center} $members {
    set cost [expr {[distance [dict get $feeds $member] $here] + [distance $here $center] - [distance [dict get $feeds $member] $center]}]
    if {$best eq {} || $cost < $best_cost} {
      set best $member
      set best_cost $cost
    }
  }
  set scan_input [[$block findInst $best] findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $link
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}__so]
    [$flop findITerm QN] connect $output
  }
  $scan_input connect $output
  dict set feeds $name [dict get $feeds $best]
  dict set feeds $best $here
  dict set members $name $here
  lappend inserted [list $name $best [expr {double($best_cost) / $dbu}]]

  set nearest {}
  set nearest_distance 0
  dict for {member center} $old_members {
    set gap [distance $here $center]
    if {$nearest eq {} || $gap < $nearest_distance} {
      set nearest $member
      set nearest_distance $gap
    }
  }
  [$flop findITerm SE] connect [[[$block findInst $nearest] findITerm SE] getNet]
}
check_stitched $block

# clock leaves
# Release 1.1 put 40 of its registers on one clock leaf of 32 flops and 19
# on another of 33. The first leaf's slew at TT stood at 58.6 ps against the
# limit of 60 ps, and the twins' clock pins with the leaf's new route took
# it to 68 ps. So a leaf on which the twins are a large share of the sinks
# gets a clone of its buffer, of the same master and on the same parent
# net, that drives the twins alone.
set leaves {}
dict for {name place} $places {
  set clock [[[$block findInst $name] findITerm CLK] getNet]
  dict lappend leaves [$clock getName] $name
}
dict for {clock twins} $leaves {
  set net [$block findNet $clock]
  set sinks [llength [lsearch -all -not -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
  if {[llength $twins] < $scan_eco_clone_share * $sinks} {
    continue
  }
  set driver [lsearch -inline -all -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
  if {[llength $driver] != 1} {
    error "scan: clock net $clock has [llength $driver] drivers"
  }
  set buffer [$driver getInst]
  set clone [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_twins]
  set twin_net [odb::dbNet_create $block ${clock}_twins]
  $twin_net setSigType CLOCK
  [$clone findITerm A] connect [[$buffer findITerm A] getNet]
  [$clone findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach name $twins {
    set pin [[$block findInst $name] findITerm CLK]
    $pin disconnect
    $pin connect $twin_net
    lassign [inst_center [$block findInst $name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $twins]}] [expr {$sum_y / [llength $twins]}]
  $clone setPlacementStatus PLACED
  puts "scan: clock leaf $clock, [llength $twins] twins moved to a clone of [$buffer getName] ([[$buffer getMaster] getName])"
}
global_connect
legalise_twins

# The chain read back from its input port, through the buffers of its links.
proc chain_after {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set order {}
set net [[$block findBTerm "scan_in\[$scan_eco_chain\]"] getNet]
while {1} {
  set found [chain_after $net]
  if {[llength $found] != 1} {
    error "scan: net [$net getName] leads to [llength $found] chain elements"
  }
  lassign [lindex $found 0] kind item
  if {$kind eq "port"} {
    break
  }
  lappend order [$item getName]
  set net [[$item findITerm QN] getNet]
}
if {$item ne "scan_out\[$scan_eco_chain\]"} {
  error "scan: chain $scan_eco_chain ends at $item"
}
if {[llength $order] != [dict size $members]} {
  error "scan: chain $scan_eco_chain holds [llength $order] flops, [dict size $members] expected"
}
set channel [open $out/chain.rpt w]
puts $channel "chain $scan_eco_chain: [llength $order] flops, [dict size $old_members] before the ECO"
puts $channel "position from scan_in (1 = first after the port), new register, the member it stands in front of, added wire (um)"
foreach entry $inserted {
  lassign $entry name next added
  puts $channel [format "%5d  %-40s %-40s %.1f" [expr {[lsearch -exact $order $name] + 1}] $name $next $added]
}
close $channel
puts "scan: chain $scan_eco_chain of [llength $order] flops, ends on [lindex $order end]"

# Nets whose pins changed since the last route, and the nets of every
# twin, are routed again from their global route.
proc route_changes {routed} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $routed $name] || [dict get $routed $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  dict for {name place} $::places {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  global_route -start_incremental
  foreach name [dict keys $changed] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::out/congestion.rpt
  repair_antennas -jumper_only -ratio_margin $::antenna_margin
  detailed_route -output_drc $::out/drc_route.rpt -droute_time_limit $::route_time_limit -verbose 1
  return [dict keys $changed]
}

set rerouted {}
foreach name [route_changes $nets_before] {
  dict set rerouted $name 1
}
puts "scan: [dict size $rerouted] nets routed after [elapsed $start] s"

# repair of the twins' paths
# A scan flop has a later setup and a slower output than the flop that it
# replaces, which costs the stall counters' carry paths about 30 ps, and the
# new links need hold buffers. Old cells are dont_touch, so repair can only
# size the twins, for which scan cells are allowed here, and add buffers.
# The functional mode times the scan inputs' hold as the shift mode does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
file rename -force $out/timing.rpt $out/timing_stitched.rpt
set routed_state [pin_state]
set old_cells [lmap name [dict keys $cells_before] {expr {[dict exists $places $name] ? [continue] : $name}}]
set_dont_touch [get_cells $old_cells]
unset_dont_use SDFH*
repair_timing -setup -setup_margin $scan_eco_setup_margin
repair_timing -hold -setup_margin $scan_eco_setup_margin -hold_margin $scan_eco_hold_margin
set_dont_use SDFH*
unset_dont_touch [get_cells $old_cells]
legalise_twins
foreach name [route_changes $routed_state] {
  dict set rerouted $name 1
}
puts "scan: repaired and routed after [elapsed $start] s"

set antennas [check_antennas -report_file $out/antenna.rpt]
detailed_route -check_only -output_drc $out/drc.rpt -verbose 0
set channel [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations router violations, $antennas antenna violations"

# change report, in the sections that the frozen table and the DRC windows read
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $cells_before $name] old_master location orient
  if {$master ne $old_master} {
    lappend resized "$name $old_master -> $master"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    set from [lmap value $location {expr {double($value) / $dbu}}]
    set to [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    lappend moved "$name ($from) $orient -> ($to) [$inst getOrient]"
  }
}
set removed [lmap name [dict keys $cells_before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set channel [open $out/changes.rpt w]
puts $channel "Scan ECO of $design: [dict size $places] registers rebuilt as scan flops on chain $scan_eco_chain"
foreach {title items} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
    "cells moved" $moved "nets rerouted" [lsort [dict keys $rerouted]]] {
  puts $channel "\n$title: [llength $items]"
  foreach item $items {
    puts $channel "  $item"
  }
}
close $channel
puts "scan: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [dict size $rerouted] nets rerouted"
if {$violations || $antennas} {
  error "scan: $violations router violations and $antennas antenna violations"
}

write_db $out/$design.odb
write_verilog $out/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_timing $out
puts "scan: done in [elapsed $start] s"
