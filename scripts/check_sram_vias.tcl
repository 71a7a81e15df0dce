# Supply vias onto the SRAMs: on their own bar, and clear of the signal pins
#
# The SRAMs have no layout, so a level above the engine sees the M4 pads of
# these vias as stand-alone metal. Each M4-M5 via inside an SRAM outline must
# lie wholly on one M4 supply shape of the same net in the SRAM's abstract,
# where the memory's own bar joins it on silicon. Its pad must also keep the
# M4 spacing from every SRAM signal pin, since the router's wire ends on the
# pin, and must not be an even multiple of the 24 nm minimum width tall,
# which the deck forbids for a stand-alone M4 shape (the level above sees
# the pad without the bar). Environment: ODB (a routed engine database), and
# SELF_TEST=1 to move one via off its bar, put another beside a pin and
# make a third 96 nm tall first, which must all be reported.

set m4_spacing 0.040
set m4_min_width 0.024
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)}]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer a0 b0 a1 b1
  expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}
}

proc overlaps {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second a0 b0 a1 b1
  expr {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0}
}

# SRAM outlines, their M4 supply shapes and their signal pins
set srams {}
set signal_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend signal_pins [list [$inst getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL"} {
      error "sram-vias: [$inst getName] [$mterm getName] is not connected"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend shapes [list [$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  if {![llength $shapes]} {
    error "sram-vias: [$inst getName] has no M4 supply shapes"
  }
  lappend srams [list [$inst getName] [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $shapes]
}
if {![llength $srams]} {
  error "sram-vias: no SRAM in [$block getName]"
}

# M4 pads of the grid's M4-M5 vias
set pads {}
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
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
          lappend pads [list $net_name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
}

if {$self_test} {
  set moved -1
  for {set index 0} {$index < [llength $pads] && $moved < 0} {incr index} {
    foreach sram $srams {
      lassign [lindex $sram 1] x0 y0 x1 y1
      set margin [expr {$dbu * 1}]
      set core [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
      if {[inside [lrange [lindex $pads $index] 1 4] $core]} {
        set moved $index
        break
      }
    }
  }
  if {$moved < 0} {
    error "sram-vias: self-test found no via to move"
  }
  set shift [expr {round(0.2 * $dbu)}]
  lassign [lindex $pads $moved] net x0 y0 x1 y1
  lset pads $moved [list $net $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]

  # a pad 24 nm from the first signal pin, as a bar end beside the pin
  lassign [lindex $signal_pins 0] name pin x0 y0 x1 y1
  set gap [expr {round(0.024 * $dbu)}]
  lappend pads [list VDD [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + ($x1 - $x0)}] $y1]

  # a pad as tall as the bar under it, as the grid draws by default
  set tall -1
  for {set index [expr {$moved + 1}]} {$index < [llength $pads] && $tall < 0} {incr index} {
    foreach sram $srams {
      if {[inside [lrange [lindex $pads $index] 1 4] [lindex $sram 1]]} {
        set tall $index
        break
      }
    }
  }
  if {$tall < 0} {
    error "sram-vias: self-test found no second via to make tall"
  }
  lassign [lindex $pads $tall] net x0 y0 x1 y1
  set centre [expr {($y0 + $y1) / 2}]
  set half [expr {round(0.048 * $dbu)}]
  lset pads $tall [list $net $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]]
}

# each pad inside an outline must sit on a shape of its net
set checked 0
set stray {}
foreach pad $pads {
  set box [lrange $pad 1 4]
  foreach sram $srams {
    lassign $sram name outline shapes
    if {![overlaps $box $outline]} {
      continue
    }
    incr checked
    set landed 0
    foreach shape $shapes {
      if {[lindex $shape 0] eq [lindex $pad 0] && [inside $box [lrange $shape 1 4]]} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      lappend stray "$name [lindex $pad 0] [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]"
    }
  }
}

# vias on each bar
set fewest {}
foreach sram $srams {
  foreach shape [lindex $sram 2] {
    set count 0
    foreach pad $pads {
      if {[lindex $pad 0] eq [lindex $shape 0] && [inside [lrange $pad 1 4] [lrange $shape 1 4]]} {
        incr count
      }
    }
    if {$fewest eq "" || $count < [lindex $fewest 0]} {
      set fewest [list $count [lindex $sram 0] [lindex $shape 0]]
    }
  }
}
if {[lindex $fewest 0] == 0} {
  error "sram-vias: a [lindex $fewest 2] bar of [lindex $fewest 1] has no via"
}

# each pad keeps the M4 spacing from every signal pin
set spacing [expr {round($m4_spacing * $dbu)}]
set crowded {}
foreach pad $pads {
  lassign $pad net x0 y0 x1 y1
  set zone [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  foreach pin $signal_pins {
    if {[overlaps $zone [lrange $pin 2 5]]} {
      lappend crowded "[lindex $pin 0] [lindex $pin 1] $net pad [lmap value [lrange $pad 1 4] {format %.3f [expr {double($value) / $dbu}]}]"
    }
  }
}

# no pad inside an outline is an even multiple of the minimum width tall
set step [expr {round(2 * $m4_min_width * $dbu)}]
set even {}
foreach pad $pads {
  lassign $pad net x0 y0 x1 y1
  foreach sram $srams {
    if {[overlaps [list $x0 $y0 $x1 $y1] [lindex $sram 1]] && ($y1 - $y0) % $step == 0} {
      lappend even "[lindex $sram 0] $net pad [lmap value [lrange $pad 1 4] {format %.3f [expr {double($value) / $dbu}]}]"
      break
    }
  }
}

if {!$checked} {
  error "sram-vias: no supply via inside any SRAM outline"
}
foreach line [lrange $stray 0 19] {
  puts "sram-vias: off its bar: $line"
}
foreach line [lrange $crowded 0 19] {
  puts "sram-vias: beside a signal pin: $line"
}
foreach line [lrange $even 0 19] {
  puts "sram-vias: even multiple of the minimum width: $line"
}
set summary "[llength $stray] of $checked M4-M5 vias inside [llength $srams] SRAM outlines miss their supply bar,\
  [llength $crowded] pads lie within $m4_spacing um of the [llength $signal_pins] signal pins,\
  [llength $even] pads are an even multiple of $m4_min_width um tall"
if {$self_test} {
  if {[llength $stray] != 1 || [llength $crowded] != 1 || [llength $even] != 1} {
    error "sram-vias: self-test planted one via off its bar, one beside a pin and one 96 nm tall, and $summary"
  }
  puts "sram-vias: self-test passed, all three planted vias were reported"
} elseif {[llength $stray] || [llength $crowded] || [llength $even]} {
  error "sram-vias: $summary"
} else {
  puts "sram-vias: pass, $summary"
  puts "sram-vias: fewest vias on one bar: [lindex $fewest 0] ([lindex $fewest 2] of [lindex $fewest 1])"
}
