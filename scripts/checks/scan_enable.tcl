# Scan enable in the shift mode at one corner: every scan flop's and clock
# gate's SE pin is timed from scan_en, through the top's tree and the
# partitions' at the quadrant level, and meets setup and hold

set ::env(CHECK_MODE) shift
set name scan_enable_[expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "quadrant"}]_[string tolower [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]]

proc finite {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}]
}

if {[catch {
  source [file join [file dirname [info script]] timing.tcl]

  # SE pins of the scan flops and of the clock gates
  set flop_pins {}
  set gate_pins {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[get_property $pin is_hierarchical]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      lappend gate_pins $pin
    } elseif {[string match SDF* $cell]} {
      lappend flop_pins $pin
    } else {
      error "SE pin [get_full_name $pin] on $cell, neither a scan flop nor a clock gate"
    }
  }
  if {[llength $flop_pins] == 0} { error "no scan flop found" }
  puts "SE pins: [llength $flop_pins] scan flops, [llength $gate_pins] clock gates"

  # Each pin needs a setup and a hold check, and the worst path from the port.
  # The pin properties are in the SDC's unit, ps.
  set untimed {}
  set setup_wns 1e30
  set hold_wns 1e30
  set worst_setup ""
  set worst_hold ""
  foreach pin [concat $flop_pins $gate_pins] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![finite $setup] || ![finite $hold]} {
      lappend untimed [get_full_name $pin]
      continue
    }
    if {$setup < $setup_wns} { set setup_wns $setup; set worst_setup [get_full_name $pin] }
    if {$hold < $hold_wns} { set hold_wns $hold; set worst_hold [get_full_name $pin] }
  }
  puts "untimed SE pins: [llength $untimed][expr {[llength $untimed] ? ", such as [join [lrange $untimed 0 4] {, }]" : ""}]"
  if {[llength $untimed] == 0} {
    puts [format "setup: WNS %.1f ps at %s" $setup_wns $worst_setup]
    puts [format "hold:  WNS %.1f ps at %s" $hold_wns $worst_hold]
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_pins $worst_setup] -path_delay max]
    if {[llength $paths] == 0} { error "the worst SE pin $worst_setup has no path from scan_en" }
    report_checks -from [get_ports scan_en] -to [get_pins $worst_setup] -path_delay max -digits 1
  }
} message]} {
  puts "ERROR: $message"
  puts "FAIL $name none could-not-run"
  exit 2
}

if {[llength $untimed]} {
  puts "FAIL $name untimed=[llength $untimed] untimed=0"
  exit 1
}
set figure [format "pins=%d,setup_wns=%.1fps,hold_wns=%.1fps" [expr {[llength $flop_pins] + [llength $gate_pins]}] $setup_wns $hold_wns]
if {$setup_wns >= 0 && $hold_wns >= 0} {
  puts "PASS $name $figure"
  exit 0
}
puts "FAIL $name $figure wns>=0ps"
exit 1
