# Top abstract from the routed database, open over the sensor keep-out below
# M5 and along the sensor corridor on its layers for chip integration

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/abstract.tcl
set out $::env(VIEWS_DIR)
file mkdir $out

# last routing stage, as for the engine's views
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set routed $::env(BUILD_DIR)/$stage/$design.odb
read_db $routed
puts "views: abstract of $routed"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box dbu} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# keep-out and the layers its routing blockages cover
set keepout {}
foreach blockage [$block getBlockages] {
  set rect [microns [$blockage getBBox] $dbu]
  lassign $rect x0 y0 x1 y1
  if {![$blockage isSoft] && abs($x1 - $x0 - $keepout_size) < 0.01 && abs($y1 - $y0 - $keepout_size) < 0.01} {
    lappend keepout $rect
  }
}
if {[llength $keepout] != 1} {
  error "views: [llength $keepout] hard $keepout_size um placement blockages, expected the sensor keep-out alone"
}
set keepout [lindex $keepout 0]

set keepout_layers {}
set corridor {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set rect [microns $box $dbu]
  if {$rect eq $keepout && $layer ni $keepout_layers} {
    lappend keepout_layers $layer
  }
  if {$layer eq [lindex $corridor_layers 0]} {
    lappend corridor $rect
  }
}
if {![llength $keepout_layers]} {
  error "views: no routing blockage covers the keep-out"
}
if {![llength $corridor]} {
  error "views: no sensor corridor on [lindex $corridor_layers 0]"
}

# The keep-out holds no cells, so the implant layers are free there too.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    lappend keepout_layers [$layer getName]
  }
}

# The abstract's cover reaches a little past the die, so the corridor's mouth
# at the die edge is opened past it too.
set die_y [expr {double([[$block getDieArea] yMin]) / $dbu}]
set corridor [lmap rect $corridor {
  if {abs([lindex $rect 1] - $die_y) < 1e-6} {lset rect 1 [expr {$die_y - 1.0}]}
  set rect
}]

write_abstract_lef -bloat_occupied_layers $out/$design.lef
open_abstract_area $out/$design.lef $keepout_layers [list $keepout]
open_abstract_area $out/$design.lef $corridor_layers $corridor
check_abstract_area $out/$design.lef $keepout_layers [list $keepout]
check_abstract_area $out/$design.lef $corridor_layers $corridor
puts [format "views: keep-out (%.3f, %.3f) to (%.3f, %.3f) open on %s" {*}$keepout [join $keepout_layers ", "]]
puts "views: abstract written"
