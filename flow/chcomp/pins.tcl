# Top pins: ingest, clocks and scan inputs west, report, APB and scan outputs east,
# both spread over the middle channel's span

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]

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

set sides [dict create west {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side {}
  foreach candidate {west east} {
    foreach pattern [set ${candidate}_pins] {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  if {$side eq {}} {
    error "pins: no side for port $name"
  }
  dict lappend sides $side $name
}

# M4 tracks inside the middle channel, a micron clear of each engine row
set low [expr {$channel_low + 1.0}]
set high [expr {$channel_low + $channel - 1.0}]
foreach side {west east} {
  set names [port_order [dict get $sides $side]]
  set n [llength $names]
  set step [expr {floor(($high - $low) / ($n - 1) / 0.048) * 0.048}]
  if {$step < 0.096} {
    error "pins: $n $side pins do not fit the middle channel"
  }
  set x [expr {$side eq "west" ? 0.0 : $width}]
  for {set i 0} {$i < $n} {incr i} {
    place_pin -pin_name [lindex $names $i] -layer $pin_layer \
      -location [list $x [expr {$low + $i * $step}]] -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge, %.3f um apart" $n $side $step]
}
