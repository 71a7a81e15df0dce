# Setup at the SS corner with placement parasitics, written to one file

proc report_placed_timing {file} {
  estimate_parasitics -placement
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set channel [open $file w]
  puts $channel [format "wns %.1f ps" [expr {min(0.0, $wns) * 1e12}]]
  puts $channel [format "tns %.1f ps" [expr {$tns * 1e12}]]
  puts $channel [format "worst_slack %.1f ps" [expr {$wns * 1e12}]]
  close $channel
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [format "timing: wns %.1f ps, tns %.1f ps" [expr {min(0.0, $wns) * 1e12}] [expr {$tns * 1e12}]]
}
