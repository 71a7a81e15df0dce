# Scan insertion by odb: flop swap, stitch by location, scan enable tree

# ASAP7 scan twin of a flop master, or an empty string. DFFHQx4 has Q where
# SDFHx4 has only QN, so it comes back with a flag for an output inverter.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_(.*)$} $master_name -> inverted drive vt]} {
    return {}
  }
  set invert [expr {$inverted eq "N" ? 0 : 1}]
  return [list SDFHx${drive}_ASAP7_75t_$vt $invert]
}

proc scan_area_delta {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set delta 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq {}} {
      continue
    }
    set scan_master [$db findMaster [lindex $twin 0]]
    set before [expr {double([$master getWidth]) * [$master getHeight]}]
    set after [expr {double([$scan_master getWidth]) * [$scan_master getHeight]}]
    set delta [expr {$delta + ($after - $before) / $dbu / $dbu}]
    if {[lindex $twin 1]} {
      set inverter [$db findMaster INVx2_ASAP7_75t_R]
      set delta [expr {$delta + double([$inverter getWidth]) * [$inverter getHeight] / $dbu / $dbu}]
    }
  }
  return $delta
}

proc swap_scan_flops {block} {
  set db [ord::get_db]
  set swapped 0
  set inverted 0
  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq {}} {
      lappend left [$inst getName]
      continue
    }
    lassign $twin twin_name invert

    # A master swap needs equal pin lists, so the flop is rebuilt under its own name.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    if {$region ne "NULL"} {
      $region addInst $flop
    }
    foreach pin {CLK D} {
      if {[dict exists $nets $pin]} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    if {!$invert} {
      if {[dict exists $nets QN]} {
        [$flop findITerm QN] connect [dict get $nets QN]
      }
    } else {
      set qn [odb::dbNet_create $block ${name}__qn]
      [$flop findITerm QN] connect $qn
      set buffer [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}__q]
      [$buffer findITerm A] connect $qn
      if {[dict exists $nets Q]} {
        [$buffer findITerm Y] connect [dict get $nets Q]
      }
      incr inverted
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverted with an output inverter, [llength $left] left without a scan twin"
  foreach name [lrange $left 0 9] {
    puts "scan: no twin for $name"
  }
  return $swapped
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from a chain's last QN. The port's own buffer is
# kept and only its input leaves the tie cell that the RTL put there.
proc drive_scan_output {block name source_net} {
  set net [port_net $block $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source_net
    remove_dangling_ties $old
    return
  }
  set bterm [$block findBTerm $name]
  $bterm disconnect
  $bterm connect $source_net
  remove_dangling_ties $net
}

proc remove_dangling_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Flops in strips across one axis, each strip walked the other way from the
# last, so every link is short. Items are {x y inst}, and axis y gives
# horizontal strips.
proc strip_order {items axis strip descending} {
  set across [expr {$axis eq "y" ? 1 : 0}]
  set along [expr {1 - $across}]
  set sign [expr {$descending ? -1 : 1}]
  set keyed {}
  foreach item $items {
    set row [expr {$sign * ([lindex $item $across] / $strip)}]
    set position [lindex $item $along]
    lappend keyed [list $row [expr {$row % 2 ? -$position : $position}] [lindex $item 2]]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Chains by location. With shape loop, the flops are split into equal
# vertical bands, one a chain, and each band runs down its west half and back
# up its east half, so the chain starts and ends at the north edge where the
# scan ports are. With shape sweep, one chain runs from west to east.
proc stitch_scan_chains {block flops inputs outputs scan_enable sync_pattern shape {strip_um 5.4}} {
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $inputs]
  set items {}
  foreach flop $flops {
    lappend items [list {*}[inst_center $flop] $flop]
  }
  set items [lsort -integer -index 0 $items]
  set total [llength $items]
  set strip [expr {int($strip_um * $dbu)}]
  set enable_net [port_net $block $scan_enable]

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $items $first $last]
    if {$shape eq "loop"} {
      set half [expr {[llength $band] / 2}]
      set order [concat [strip_order [lrange $band 0 [expr {$half - 1}]] y $strip 1] \
                   [strip_order [lrange $band $half end] y $strip 0]]
    } else {
      set order [strip_order $band x $strip 0]
    }

    # A chain must not end on a synchronizer's first stage, so such flops at
    # the end move to its start.
    set end [expr {[llength $order] - 1}]
    for {set i $end} {$i > 0 && [string match $sync_pattern [[lindex $order $i] getName]]} {incr i -1} {}
    if {$i != $end} {
      set order [concat [lrange $order [expr {$i + 1}] end] [lrange $order 0 $i]]
    }

    set previous [port_net $block [lindex $inputs $chain]]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      [$flop findITerm SE] connect $enable_net
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]__so]
        [$flop findITerm QN] connect $previous
      }
    }
    drive_scan_output $block [lindex $outputs $chain] $previous
    puts "scan: chain [lindex $inputs $chain] to [lindex $outputs $chain], [llength $order] flops, ends on [[lindex $order end] getName]"
  }
}

# Split loads into ceil(n / fanout) clusters of near equal size, cutting
# across the longer side each time.
proc cluster_loads {items fanout} {
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set items [lsort -integer -index $index $items]
  set left_groups [expr {$groups / 2}]
  set split [expr {round(double([llength $items]) * $left_groups / $groups)}]
  return [concat [cluster_loads [lrange $items 0 [expr {$split - 1}]] $fanout] \
            [cluster_loads [lrange $items $split end] $fanout]]
}

# Buffers of a scan enable tree over a given number of loads
proc tree_buffers {loads fanout} {
  set total 0
  while {$loads > $fanout} {
    set loads [expr {($loads + $fanout - 1) / $fanout}]
    incr total $loads
  }
  return $total
}

# Buffer tree on a high-fanout net from placed loads, level by level.
proc buffer_tree {block net_name master_name fanout} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set root [$block findNet $net_name]
  set items {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend items [list $x $y $iterm]
    }
  }
  set level 0
  set buffers 0
  while {[llength $items] > $fanout} {
    set next {}
    set index 0
    foreach group [cluster_loads $items $fanout] {
      # Buffer and net take different names, since a netlist reader may
      # not allow one name for both.
      set buffer [odb::dbInst_create $block $master ${net_name}_buffer_${level}_$index]
      set net [odb::dbNet_create $block ${net_name}_tree_${level}_$index]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  foreach item $items {
    set iterm [lindex $item 2]
    if {[$iterm getNet] ne $root} {
      $iterm connect $root
    }
  }
  puts "scan: $net_name tree of $buffers buffers in $level levels"
}

# Every scan flop must sit on a chain once stitching is done.
proc check_stitched {block} {
  set loose 0
  foreach flop [scan_flops $block] {
    if {[[$flop findITerm SI] getNet] eq "NULL" || [[$flop findITerm SE] getNet] eq "NULL"} {
      incr loose
    }
  }
  if {$loose > 0} {
    error "scan: $loose scan flops are on no chain"
  }
}
