# Flat timing of the quadrant over both levels at one corner

set name flat_timing_[string tolower [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]]

if {[catch {
  source [file join [file dirname [info script]] timing.tcl]
  set report [setting CHECK_REPORT $repository/build/checks/flat_${corner}_paths.rpt]
  file mkdir [file dirname $report]

  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} { error "no constrained path found" }
  puts [format "setup: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
  puts [format "hold:  WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

  # Worst paths with the clock tree spelled out, for the run record
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  puts "worst paths in $report"
} message]} {
  puts "ERROR: $message"
  puts "FAIL $name none could-not-run"
  exit 2
}

# Setup and hold are both judged at each corner
set figure [format "setup_wns=%.1fps,setup_tns=%.1fps,hold_wns=%.1fps,hold_tns=%.1fps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
set misses {}
if {$setup_wns < 0} { lappend misses setup }
if {$hold_wns < 0} { lappend misses hold }
if {[llength $misses] == 0} {
  puts "PASS $name $figure"
  exit 0
}
puts "FAIL $name $figure [join $misses +]_wns>=0ps"
exit 1
