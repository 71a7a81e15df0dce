# Slow and fast corners after placement

# FF views for hold. SIMPLE_RVT has two releases at FF, and the older one matches the SS set.
set ff_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend ff_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}


# TT views, which sign-off also times
set tt_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend tt_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}

# One corner's cells and the SRAMs, for a session that writes views of that corner
proc read_view_corner {corner} {
  foreach lib [concat [dict get [dict create slow $::ss_libs typical $::tt_libs fast $::ff_libs] $corner] $::macro_libs] {
    read_liberty $lib
  }
}

# Both corners in one session, for repair. Views are written one corner a session.
# The SRAMs have one typical view, and a library name is read only once, so
# each corner gets a renamed copy of it in dir.
proc read_corner_libraries {corners dir} {
  define_corners {*}$corners
  file mkdir $dir
  foreach corner $corners {
    foreach lib [expr {$corner eq "slow" ? $::ss_libs : $::ff_libs}] {
      read_liberty -corner $corner $lib
    }
    foreach lib $::macro_libs {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library(\\1_$corner)" text
      set copy [file join $dir [file rootname [file tail $lib]]_$corner.lib]
      set channel [open $copy w]
      puts -nonewline $channel $text
      close $channel
      read_liberty -corner $corner $copy
    }
  }
}

# Setup and hold over the loaded corners with the current parasitics, in one file
proc report_corner_timing {dir} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set hold_tns [sta::total_negative_slack_cmd min]
  set channel [open $dir/timing.rpt w]
  puts $channel [format "wns %.1f ps\ntns %.1f ps\nworst_slack %.1f ps\nhold_slack %.1f ps\nhold_tns %.1f ps" \
    [expr {min(0.0, $wns) * 1e12}] [expr {$tns * 1e12}] [expr {$wns * 1e12}] [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]
  close $channel
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 >> $dir/timing.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 >> $dir/timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $dir/timing.rpt
  puts [format "timing: wns %.1f ps, tns %.1f ps, worst setup %.1f ps, worst hold %.1f ps, hold tns %.1f ps" \
    [expr {min(0.0, $wns) * 1e12}] [expr {$tns * 1e12}] [expr {$wns * 1e12}] [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]
}

# A stage after the tree: both corners, the saved database, propagated clocks
# and the port budgets taken from the tree.
proc open_routed_stage {out sdc} {
  read_corner_libraries $::corners $out/libraries
  read_db $out/input.odb
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_rc_layer
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_propagated_clock [all_clocks]
  release_test_controls
}

# Shift paths need hold repair too, so the test controls are left free in
# the steps. Sign-off holds them per mode.
proc release_test_controls {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
