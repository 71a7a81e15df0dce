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

# The grid fills each bar-to-strap crossing with its via, so the pads on the
# SRAM bars come out as tall as the bar (96 nm, two rows of cuts). The
# SRAMs have no layout: at the top, inside the engine's GDS, those pads stand
# alone, and 96 nm of M4 is an even multiple of the minimum width. Each such
# via is redrawn with one row of cuts at the bar's centre and a pad of
# sram_via_pad_height, wholly on the bar.
set pad [expr {round($sram_via_pad_height * [$block getDbUnitsPerMicron])}]
set cut_half [expr {round(0.012 * [$block getDbUnitsPerMicron])}]
set m4_min [expr {round(0.024 * [$block getDbUnitsPerMicron])}]
array set single_row {}
set redrawn 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      set m4_box ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set m4_box $box
        }
      }
      set height [expr {[$m4_box yMax] - [$m4_box yMin]}]
      if {$height % (2 * $m4_min) != 0} {
        continue
      }
      set name [$via getName]
      if {![info exists single_row($name)]} {
        set new_via [odb::dbVia_create $block ${name}_row1]
        set centre [expr {([$m4_box yMin] + [$m4_box yMax]) / 2}]
        set half [expr {$pad / 2}]
        odb::dbBox_create $new_via [$m4_box getTechLayer] [$m4_box xMin] [expr {$centre - $half}] [$m4_box xMax] [expr {$centre + $pad - $half}]
        set spans {}
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M5"} {
            odb::dbBox_create $new_via [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          } elseif {$layer eq "V4" && [list [$box xMin] [$box xMax]] ni $spans} {
            lappend spans [list [$box xMin] [$box xMax]]
            odb::dbBox_create $new_via [$box getTechLayer] [$box xMin] [expr {$centre - $cut_half}] [$box xMax] [expr {$centre + $cut_half}]
          }
        }
        set single_row($name) $new_via
      }
      lassign [$sbox getViaXY] x y
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $single_row($name) $x $y $shape
      incr redrawn
    }
  }
}
puts "pdn: $redrawn M4-M5 vias on SRAM bars redrawn with one row of cuts ([join [array names single_row] {, }])"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$design.odb
write_def $out/$design.def
puts "pdn: done in [elapsed $start] s"
