# Engine floorplan: outline from the scan netlist, macros, taps, pins

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/abstract.tcl
set out $::env(BUILD_DIR)/floorplan
file mkdir $out

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area to place
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_delta [scan_area_delta $block]

# The scan enable tree is part of scan, so its buffers count from the start.
set flops 0
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne {}} {
    incr flops
  }
}
set tree_master [[ord::get_db] findMaster $scan_enable_buffer]
set tree_buffers [tree_buffers [expr {$flops + [llength [[port_net $block scan_en] getITerms]]}] $scan_enable_fanout]
set scan_delta [expr {$scan_delta + $tree_buffers * double([$tree_master getWidth]) * [$tree_master getHeight] / $dbu / $dbu}]
puts [format "floorplan: cells %.1f um2 (%.1f of it for scan), macros %.1f um2 (%d)" \
  [expr {$cell_area + $scan_delta}] $scan_delta $macro_area [llength $macros]]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc nearest {value step} {
  return [expr {round($value / $step) * $step}]
}

proc macros_matching {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set bank_a [macros_matching $macros $bank_a_pattern]
set bank_b [macros_matching $macros $bank_b_pattern]
set matrix {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend matrix $inst
  }
}
set matrix [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $matrix]
if {[llength $bank_a] != 2 || [llength $bank_b] != 2 || [llength $matrix] != 2} {
  error "floorplan: expected two macros each in bank A ($bank_a_pattern), bank B ($bank_b_pattern) and the matrix buffers, found [llength $bank_a], [llength $bank_b], [llength $matrix]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Outline and macros. Banks stand on the west (MY) and east (R0) edges, so
# both pin edges face the center. The matrix buffers stand back to back at
# the south end of the center with pins facing out to the logic.
proc build_floorplan {area} {
  global aspect_ratio width_step height_step site bank_a bank_b matrix bank_gap row_halo tap_master tap_distance platform
  set width [snap [expr {sqrt($area / $aspect_ratio)}] $width_step]
  set height [nearest [expr {$area / $width}] $height_step]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
  source $platform/openRoad/make_tracks.tcl
  foreach inst [concat $bank_a $bank_b $matrix] {
    $inst setPlacementStatus NONE
  }

  foreach inst $bank_a level {0 1} {
    lassign [macro_size $inst] macro_width macro_height
    place_macro -macro_name [$inst getName] -orientation MY -exact \
      -location [list 0 [expr {$level * [snap [expr {$macro_height + $bank_gap}] 0.048]}]]
  }
  foreach inst $bank_b level {0 1} {
    lassign [macro_size $inst] macro_width macro_height
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
      -location [list [expr {$width - $macro_width}] [expr {$level * [snap [expr {$macro_height + $bank_gap}] 0.048]}]]
  }
  set center [snap [expr {$width / 2.0}] 0.054]
  lassign [macro_size [lindex $matrix 0]] macro_width macro_height
  place_macro -macro_name [[lindex $matrix 0] getName] -orientation R0 -exact -location [list [expr {$center - $macro_width}] 0]
  place_macro -macro_name [[lindex $matrix 1] getName] -orientation MY -exact -location [list $center 0]
  foreach inst [concat $bank_a $bank_b $matrix] {
    $inst setPlacementStatus FIRM
  }

  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $row_halo -halo_width_y $row_halo
  return [list $width $height]
}

proc placed_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc remove_taps {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} {
      odb::dbInst_destroy $inst
    }
  }
}

# Taps follow the outline, so the outline is set once more with the taps of
# the first try counted.
set area [expr {($cell_area + $scan_delta + $macro_area) / $target_utilization}]
lassign [build_floorplan $area] width height
set tap_area [expr {[placed_area $block] - $cell_area - $macro_area}]
set area [expr {($cell_area + $scan_delta + $macro_area + $tap_area) / $target_utilization}]
remove_taps $block
lassign [build_floorplan $area] width height
set tap_area [expr {[placed_area $block] - $cell_area - $macro_area}]
puts [format "floorplan: %.3f x %.3f um, taps %.1f um2, utilization with scan flops %.2f%%" $width $height \
  $tap_area [expr {100.0 * ($cell_area + $scan_delta + $macro_area + $tap_area) / ($width * $height)}]]

# scan flops
swap_scan_flops $block

# Hold buffer room beside each macro's pin edge. A soft blockage keeps logic
# out and lets repair put buffers there. It starts one cap width past the end
# caps, which a blockage over them would make illegal.
set cap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set room [expr {int($hold_room_width * $dbu)}]
set halo [expr {int($row_halo * $dbu) + 2 * $cap_width}]
foreach inst [concat $bank_a $bank_b $matrix] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $room}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $room}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

source [file join $flow_dir chcomp_engine pins.tcl]
block_pin_windows $block $pin_layer $pin_window_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $out/$design.odb
write_def $out/$design.def
puts "floorplan: done in [elapsed $start] s"
