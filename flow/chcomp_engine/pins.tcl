# Engine pins on the north edge: ingest west, controls, results east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc port_order {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  return [lmap item [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set west {}
set east {}
set middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side middle
  foreach pattern $west_pins {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_pins {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  lappend $side $name
}

# Free M5 tracks at the pin pitch, clear of the grid's M5 strap pairs.
set clearance 0.1
set pair [expr {2 * $m5_width + $m5_spacing}]
set tracks {}
for {set x [expr {0.012 + 0.048 * 20}]} {$x < $width - 1.0} {set x [expr {$x + $pin_pitch}]} {
  set phase [expr {fmod($x - $m5_offset + 1000 * $m5_pitch, $m5_pitch)}]
  if {$phase > $pair + $clearance && $phase < $m5_pitch - $clearance} {
    lappend tracks $x
  }
}

# west 45%, middle 15%, east 40% of the free tracks
set count [llength $tracks]
set west_end [expr {int(0.45 * $count)}]
set east_start [expr {int(0.60 * $count)}]
set slots [dict create \
  west [lrange $tracks 0 [expr {$west_end - 1}]] \
  middle [lrange $tracks $west_end [expr {$east_start - 1}]] \
  east [lrange $tracks $east_start end]]

foreach side {west middle east} {
  set names [port_order [set $side]]
  set free [dict get $slots $side]
  set n [llength $names]
  if {$n > [llength $free]} {
    error "pins: $n $side pins for [llength $free] free tracks"
  }
  for {set i 0} {$i < $n} {incr i} {
    set slot [expr {$n == 1 ? [llength $free] / 2 : round(double($i) * ([llength $free] - 1) / ($n - 1))}]
    place_pin -pin_name [lindex $names $i] -layer $pin_layer \
      -location [list [lindex $free $slot] $height] -force_to_die_boundary
  }
  puts "pins: $n on the $side part of the north edge"
}
