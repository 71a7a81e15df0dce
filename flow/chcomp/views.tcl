# Top abstract from the routed database, with the sensor corridor left open
# on its layers for chip integration

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
source $flow_dir/common/abstract.tcl
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(BUILD_DIR)/route/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The corridor is the only routing blockage on its layers.
set corridor {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq [lindex $corridor_layers 0]} {
    lappend corridor [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
if {![llength $corridor]} {
  error "views: no sensor corridor on [lindex $corridor_layers 0]"
}

# The abstract's cover reaches a little past the die, so the corridor's mouth
# at the die edge is opened past it too.
set die_y [expr {double([[$block getDieArea] yMin]) / $dbu}]
set corridor [lmap rect $corridor {
  if {abs([lindex $rect 1] - $die_y) < 1e-6} {lset rect 1 [expr {$die_y - 1.0}]}
  set rect
}]

write_abstract_lef -bloat_occupied_layers $out/$design.lef
open_abstract_area $out/$design.lef $corridor_layers $corridor
check_abstract_area $out/$design.lef $corridor_layers $corridor
puts "views: abstract written"
