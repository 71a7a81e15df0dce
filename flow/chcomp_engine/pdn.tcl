# Engine power grid: M1/M2 rails, M5 and M6 straps, supply pins on M6

set start [clock milliseconds]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common kit.tcl]
set out $::env(BUILD_DIR)/pdn
file mkdir $out

read_libraries
read_db $::env(BUILD_DIR)/floorplan/$design.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins are M4 bars, and the core grid's M5 straps cross them.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The SRAMs' M4 supply bars end 24 nm from their signal pins. A via pad on
# such a bar end sits closer to the router's wire on the pin than the M4
# line-end spacing allows, so the vias near any signal pin are taken out.
# Every bar keeps its other vias to the M5 straps.
set block [ord::get_db_block]
set clearance [expr {round($sram_pin_clearance * [$block getDbUnitsPerMicron])}]
set pin_zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend pin_zones [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL" || [[[$sbox getBlockVia] getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach zone $pin_zones {
        lassign $zone x0 y0 x1 y1
        if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed M4-M5 vias removed beside SRAM signal pins"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$design.odb
write_def $out/$design.def
puts "pdn: done in [elapsed $start] s"
