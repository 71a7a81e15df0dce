# Top power grid: M1/M2 rails, M7 straps landing on the engines' M6 straps, M8 and M9 bundles

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
set out $::env(BUILD_DIR)/pdn
file mkdir $out

read_libraries
read_liberty $::env(ENGINE_LIB)
read_db $::env(BUILD_DIR)/floorplan/$design.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The rails join M7 by stacked vias, since the channels
# carry no M5 or M6 straps of their own.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
for {set strap 0} {$strap < $m8_bundle} {incr strap} {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [expr {$m8_offset + $strap * $bundle_step}]
}
for {set strap 0} {$strap < $m9_bundle} {incr strap} {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset [expr {$m9_offset + $strap * $bundle_step}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default M8 to M9 via arrays break the GDS wire check, so the cut pitch is widened.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 lands on the engines' M6 straps. Default V6 arrays sit 34 nm apart
# where the deck wants 45, so the cut pitch is set.
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$design.odb
write_def $out/$design.def
puts "pdn: done in [elapsed $start] s"
