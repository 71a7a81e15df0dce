# Pin windows of a partition, kept clear inside it and open in its abstract

# write_abstract_lef -bloat_occupied_layers covers whole layers, the pins
# included, so every wire that reaches a pin from outside shorts with the
# obstruction. Each pin on the north edge gets a window on the pin layer and
# the one above, two spacings wider than the pin on either side and four
# spacings deep below it. Inside the partition the router keeps out of the
# window but for the pin's own track, so the opening in the abstract is true.

proc pin_window_margins {layer} {
  set tech [ord::get_db_tech]
  set spacing [expr {double([[$tech findLayer $layer] getSpacing]) / [$tech getDbUnitsPerMicron]}]
  return [list [expr {2 * $spacing}] [expr {4 * $spacing}]]
}

# Routing blockages in the partition beside each pin track and over the
# window on the layer above. Run after the pins are placed.
proc block_pin_windows {block layer above} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [pin_window_margins $layer] {expr {int(round($value * $dbu))}}] margin depth
  set spacing [[$tech findLayer $layer] getSpacing]
  set top [[$block getDieArea] yMax]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $depth}]
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 [expr {[$box xMin] - $spacing}] $top
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMax] + $spacing}] $y0 $x1 $top
        odb::dbObstruction_create $block [$tech findLayer $above] $x0 $y0 $x1 $top
        incr count
      }
    }
  }
  puts "abstract: $count pin windows kept clear on $layer and $above"
}

# The same windows cut into the abstract's obstructions on both layers.
# Supply pins keep their cover. The technology LEF prices obstructions as wide
# metal (USEMINSPACING OBS OFF), which asks 0.072 um on M5 and leaves no room
# in a window, so the strips between the windows carry the layer's own width
# as DESIGNRULEWIDTH. The rest keeps wide spacing, because the straps that
# reach the partition's edges are wide.
proc open_pin_windows {path layer above} {
  lassign [pin_window_margins $layer] margin depth
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set pins {}
  set current {}
  set supply 0
  set in_obs 0
  set obstructions {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set words [regexp -all -inline {\S+} [lindex $lines $i]]
    switch -- [lindex $words 0] {
      OBS {
        set in_obs 1
      }
      PIN {
        set supply 0
      }
      USE {
        set supply [expr {[lindex $words 1] in {POWER GROUND}}]
      }
      LAYER {
        set current [lindex $words 1]
      }
      RECT {
        if {$in_obs && $current in [list $layer $above]} {
          if {[dict exists $obstructions $current]} {
            error "abstract: more than one $current obstruction in $path"
          }
          dict set obstructions $current [list $i [lrange $words 1 4]]
        } elseif {!$in_obs && !$supply && $current eq $layer} {
          lappend pins [lrange $words 1 4]
        }
      }
    }
  }
  if {[dict size $obstructions] != 2 || ![llength $pins]} {
    error "abstract: no $layer and $above obstructions or no $layer pins in $path"
  }

  # from the last line up, so the line numbers stay valid
  foreach {name entry} [lsort -stride 2 -index {1 0} -integer -decreasing $obstructions] {
    lassign $entry index obstruction
    lassign $obstruction ox0 oy0 ox1 oy1
    set band_y 1e9
    set windows {}
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$oy1 - $py1 > 0.1} {
        error "abstract: $layer pin at ($px0, $py0) is not on the north edge"
      }
      set band_y [expr {min($band_y, $py0 - $depth)}]
      lappend windows [list [expr {$px0 - $margin}] [expr {$px1 + $margin}]]
    }
    set strips {}
    set x $ox0
    foreach window [lsort -real -index 0 $windows] {
      lassign $window wx0 wx1
      if {$wx0 > $x} {
        lappend strips [list $x $band_y $wx0 $oy1]
      }
      set x [expr {max($x, $wx1)}]
    }
    if {$x < $ox1} {
      lappend strips [list $x $band_y $ox1 $oy1]
    }
    set tech [ord::get_db_tech]
    set width [expr {double([[$tech findLayer $name] getWidth]) / [$tech getDbUnitsPerMicron]}]
    set text [list [format "     RECT  %.4f %.4f %.4f %.4f ;" $ox0 $oy0 $ox1 $band_y]]
    lappend text [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $name $width]
    foreach rect $strips {
      lappend text [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$rect]
    }
    set lines [lreplace $lines $index $index {*}$text]
  }

  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "abstract: [llength $pins] pin windows cut into $layer and $above of [file tail $path]"
}

# Rectangles of an abstract's obstructions on the given layers, as
# {layer line x0 y0 x1 y1} from the OBS section
proc abstract_obstructions {lines layers} {
  set found {}
  set current {}
  set in_obs 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set words [regexp -all -inline {\S+} [lindex $lines $i]]
    switch -- [lindex $words 0] {
      OBS {
        set in_obs 1
      }
      LAYER {
        set current [lindex $words 1]
      }
      RECT {
        if {$in_obs && $current in $layers} {
          lappend found [list $current $i {*}[lrange $words 1 4]]
        }
      }
    }
  }
  return $found
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
}

# One rectangle less another, as up to four rectangles
proc subtract_rect {rect cut} {
  if {![overlaps $rect $cut]} {
    return [list $rect]
  }
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
  set low [expr {max($y0, $cy0)}]
  set high [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
  return $pieces
}

# Areas that chip integration routes through are cut out of the abstract's
# obstructions on the given layers. Rectangles are in microns.
proc open_abstract_area {path layers areas} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  foreach entry [lsort -integer -decreasing -index 1 [abstract_obstructions $lines $layers]] {
    set rects [list [lrange $entry 2 5]]
    foreach area $areas {
      set rects [concat {*}[lmap rect $rects {subtract_rect $rect $area}]]
    }
    set text [lmap rect $rects {format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$rect}]
    set lines [lreplace $lines [lindex $entry 1] [lindex $entry 1] {*}$text]
  }
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

# Fails where an obstruction on the layers covers any of the areas.
proc check_abstract_area {path layers areas} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set covered 0
  foreach entry [abstract_obstructions $lines $layers] {
    foreach area $areas {
      incr covered [overlaps [lrange $entry 2 5] $area]
    }
  }
  if {$covered} {
    error "abstract: $covered obstructions on [join $layers {, }] cover the open area in [file tail $path]"
  }
  puts "abstract: [llength $areas] areas open on [join $layers {, }] in [file tail $path]"
}

# The rails on the die's south and north edges carry via stacks that stand
# 12 nm past the edge, while the written cover stops 17 nm past it. A wire of
# the level above may end 24 nm from the cover, its router's spacing to a
# wide shape, but the deck wants 40 nm between line ends on M3 and M5 (the
# rule M5.S.2). So every obstruction that reaches the south or north edge
# grows outward by the margin.
proc grow_abstract_edges {path {margin 0.04}} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set height {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      break
    }
  }
  if {$height eq ""} {
    error "abstract: no SIZE in [file tail $path]"
  }
  set grown 0
  set in_obs 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set words [regexp -all -inline {\S+} [lindex $lines $i]]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    }
    if {!$in_obs || [lindex $words 0] ne "RECT"} {
      continue
    }
    lassign [lrange $words 1 4] x0 y0 x1 y1
    if {$y0 > 0 && $y1 < $height} {
      continue
    }
    if {$y0 <= 0} {
      set y0 [expr {$y0 - $margin}]
    }
    if {$y1 >= $height} {
      set y1 [expr {$y1 + $margin}]
    }
    lset lines $i [format "     RECT  %.4f %.4f %.4f %.4f ;" $x0 $y0 $x1 $y1]
    incr grown
  }
  if {!$grown} {
    error "abstract: no obstruction reaches the south or north edge of [file tail $path]"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "abstract: $grown obstructions grown by $margin um past the south and north edges of [file tail $path]"
}
