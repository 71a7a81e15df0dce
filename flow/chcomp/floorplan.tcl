# Top floorplan: outline from the engine, two rows of four engines, keep-out, pins

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/scan.tcl
set out $::env(BUILD_DIR)/floorplan
file mkdir $out

read_physical
read_lef $::env(ENGINE_LEF)
read_libraries
read_liberty $::env(ENGINE_LIB)
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# engines in instance order
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines [list [$inst getName] $inst]
  }
}
set engines [lmap item [lsort -dictionary -index 0 $engines] {lindex $item 1}]
if {[llength $engines] != 8} {
  error "floorplan: expected eight $engine_master instances, found [llength $engines]"
}
set master [[lindex $engines 0] getMaster]
set engine_width [expr {double([$master getWidth]) / $dbu}]
set engine_height [expr {double([$master getHeight]) / $dbu}]

# Four engines and their gaps set the width, 3:2 sets the height, and what
# is left between the rows is the middle channel.
set gap [snap $engine_gap $grid_x]
set edge [snap $edge_margin $grid_x]
set edge_y [snap $edge_margin $grid_y]
set width [expr {4 * $engine_width + 3 * $gap + 2 * $edge}]
set height [expr {round($width / $aspect_ratio / $grid_y) * $grid_y}]
set channel [expr {$height - 2 * $engine_height - 2 * $edge_y}]
puts [format "floorplan: engine %.3f x %.3f um, top %.3f x %.3f um (aspect %.4f), middle channel %.2f um" \
  $engine_width $engine_height $width $height [expr {$width / $height}] $channel]
if {$channel < $middle_channel_min} {
  error "floorplan: middle channel $channel um is under $middle_channel_min um; make the engine wider and lower"
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform/openRoad/make_tracks.tcl

# Engine pairs share a column along the ingest bus, so engine 2k sits in the
# bottom row (R0, pins north) and 2k+1 above it (MX, pins south).
foreach inst $engines index {0 1 2 3 4 5 6 7} {
  set column [expr {$index / 2}]
  set x [expr {$edge + $column * ($engine_width + $gap)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list $x $edge_y]
  } else {
    place_macro -macro_name [$inst getName] -orientation MX -exact \
      -location [list $x [expr {$height - $edge_y - $engine_height}]]
  }
  $inst setPlacementStatus FIRM
}

# The plain channels beside the engine rows carry wires and repair buffers.
# Logic placed there crowds the routes at the engine corners, so soft
# blockages keep the placer out of them.
set channel_low [expr {$edge_y + $engine_height}]
set channel_high [expr {$channel_low + $channel}]
set strips [list [list 0 $edge]]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$edge + ($column + 1) * $engine_width + $column * $gap}]
  lappend strips [list $x [expr {$x + $gap}]]
}
lappend strips [list [expr {$width - $edge}] $width]
set plain {}
foreach strip $strips {
  lassign $strip x1 x2
  lappend plain [list $x1 0 $x2 $channel_low] [list $x1 $channel_high $x2 $height]
}
lappend plain [list 0 0 $width $edge_y] [list 0 [expr {$height - $edge_y}] $width $height]
foreach rect $plain {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $rect {expr {int(round($value * $dbu))}}]]
  $blockage setSoft
}

# The keep-out in the middle channel holds no cells
# and no routing on M1 to M4.
lassign $keepout_center center_x center_y
set half [expr {$keepout_size / 2.0}]
set box [lmap value [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]] {
  expr {int(round($value * $dbu))}
}]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$box
}
puts [format "floorplan: keep-out %.1f x %.1f um centered at (%.2f, %.2f)" $keepout_size $keepout_size $center_x $center_y]

# Sensor corridor on M5 and M6: from the keep-out's south end along its side
# to the nearest plain channel between engine columns, then down that channel
# to the south edge. The blockages keep the top's router out, and the top's
# abstract leaves the area open for chip integration. The corridor reaches one
# corridor width into the keep-out, because the sensor's M4 pins need a place
# where both M4 and M5 are free for their vias.
lassign $box keep_x1 keep_y1 keep_x2 keep_y2
set corridor [expr {int(round($corridor_width * $dbu))}]
set best {}
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$edge + ($column + 1) * $engine_width + $column * $gap + $gap / 2.0}]
  set lane_x [expr {int(round($x * $dbu))}]
  set distance [expr {abs($lane_x - ($keep_x1 + $keep_x2) / 2)}]
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $lane_x]
  }
}
set lane_x1 [expr {[lindex $best 1] - $corridor / 2}]
set lane_x2 [expr {$lane_x1 + $corridor}]
set leg_y2 [expr {$keep_y1 + $corridor}]
if {$lane_x2 <= $keep_x1} {
  set corridor_boxes [list [list $lane_x1 0 $lane_x2 $leg_y2] [list $lane_x1 $keep_y1 [expr {$keep_x1 + $corridor}] $leg_y2]]
} elseif {$lane_x1 >= $keep_x2} {
  set corridor_boxes [list [list $lane_x1 0 $lane_x2 $leg_y2] [list [expr {$keep_x2 - $corridor}] $keep_y1 $lane_x2 $leg_y2]]
} else {
  set corridor_boxes [list [list $lane_x1 0 $lane_x2 $leg_y2]]
}
foreach layer $corridor_layers {
  foreach rect $corridor_boxes {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$rect
  }
}
puts [format "floorplan: sensor corridor %.1f um wide on %s, down the channel at x %.2f um" \
  $corridor_width [join $corridor_layers ", "] [expr {[lindex $best 1] / double($dbu)}]]

# Row cutting only clears macros, so rows under the keep-out are split here.
# Rows under the corridor's leg go too: the leg blocks the M2 to M7 via
# stacks, so rails there would be fed only from the leg's far end.
proc cut_rows {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
      continue
    }
    set row_site [$row getSite]
    set site_width [$row_site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [$row_box yMin]
    set left [expr {max(0, $x1 - [$row_box xMin]) / $site_width}]
    set right_x [expr {[$row_box xMin] + int(ceil(double($x2 - [$row_box xMin]) / $site_width)) * $site_width}]
    set right [expr {([$row_box xMax] - $right_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $row_site [$row_box xMin] $origin_y $orient HORIZONTAL $left $site_width
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $row_site $right_x $origin_y $orient HORIZONTAL $right $site_width
    }
  }
}

cut_rows $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
if {[llength $corridor_boxes] > 1} {
  cut_rows $block {*}[lindex $corridor_boxes 1]
}

# Ingest dispatch stays at the west end of the middle channel, next to its
# pins, so the 360 ps input budget is not spent on wire. The region is
# inclusive and other logic may share it.
set region [odb::dbRegion_create $block west_units]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 [expr {int($channel_low * $dbu)}] \
  [expr {int($end_region_width * $dbu)}] [expr {int($channel_high * $dbu)}]
set count 0
foreach inst [$block getInsts] {
  foreach pattern $west_units {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
      break
    }
  }
}
puts "floorplan: $count cells of $west_units held at the west end"

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo
puts [format "floorplan: utilization %.2f%%" [utilization $block]]

# scan flops of the top's own logic
swap_scan_flops $block

source [file join $flow_dir chcomp pins.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $out/$design.odb
write_def $out/$design.def
puts "floorplan: done in [elapsed $start] s"
