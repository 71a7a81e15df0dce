# Engine clock tree: registers first, SRAM clock gates hung on the tree after, then repair at SS and FF

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] closing_settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/corners.tcl
set out $::env(BUILD_DIR)/cts
file mkdir $out

read_corner_libraries $corners $out/libraries
read_db $out/input.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set_dont_touch [get_cells scan_en_tree_*]

# A buffer at every port, so no port meets logic directly
buffer_ports
detailed_placement

# SRAM clock gates
# Each SRAM is clocked through the ICG of its wrapper. Left on the tree, the
# gates and SRAMs would get a macro tree of their own, so the gate inputs come
# off the clock before the tree is built and go onto a register leaf after it.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set driver {}
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![string match ICG* [[$driver getMaster] getName]]} {
    error "cts: [$inst getName] is not clocked through a clock gate"
  }
  [$driver findITerm CLK] disconnect
  lappend sram_gates [list $driver $inst]
  # An ICGx1 drives the 25 fF SRAM clock pin with over 300 ps of slew.
  $driver swapMaster [[ord::get_db] findMaster $sram_gate_master]
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the clock"

clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -buf_list $cts_buffers
puts "cts: tree built after [elapsed $start] s"

# True when a clock net lies below a clock gate: the SRAM gates must hang on
# the free clock, or a unit's own enable would stop its SRAM.
proc behind_clock_gate {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Register leaves of the free clock: the nets that reach flop clock pins
# with no clock gate above them, with their drivers.
proc register_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^S?DFF|^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]] || [behind_clock_gate $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [$net getName] [$iterm getInst]
      }
    }
  }
  return $leaves
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2 \
    + abs([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2}]
}

# Mean latency at the slow corner of the pins, midway between early and late.
proc clock_latency {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Each gate goes onto the leaf net nearest to it, or onto that leaf driver's
# input, whichever brings its SRAM closer to the mean register latency.
set leaves [register_leaves $block]
set register_pins {}
set index 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr index] % 20 == 0} {
    lappend register_pins [$inst getName]/CLK
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latency [clock_latency $register_pins]
puts [format "cts: mean register latency %.1f ps" $register_latency]
foreach gate $sram_gates {
  lassign $gate icg sram
  set best {}
  dict for {net driver} $leaves {
    set gap [distance $icg $driver]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $net $driver]
    }
  }
  if {$best eq {}} {
    error "cts: no leaf of the free clock for [$icg getName]"
  }
  lassign $best gap leaf driver
  set choices [list [$block findNet $leaf] [[$driver findITerm A] getNet]]
  set ranked {}
  foreach net $choices {
    set clock_pin [$icg findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set latency [clock_latency [list [$sram getName]/clk]]
    lappend ranked [list [expr {abs($latency - $register_latency)}] $net $latency]
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] offset net latency
  set clock_pin [$icg findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "cts: %s on %s, SRAM latency %.1f ps" [$icg getName] [$net getName] $latency]
}
estimate_parasitics -placement

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
release_test_controls
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/skew.rpt

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
puts [format "cts: repaired after %s s, utilization %.2f%%" [elapsed $start] [utilization $block]]

estimate_parasitics -placement
report_corner_timing $out
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
puts "cts: done in [elapsed $start] s"
