# The quadrant's Liberty view against flat timing of both levels at one corner

set name liberty_view_[string tolower [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]]

# An arc of the view may differ from flat timing by this much (ps). Flat
# timing sees the slews at the partition pins and the partition trees' real
# load, which the view does not. A view written at another corner is off by
# 56 to 372 ps (qt-11 with rs-18).
set tolerance 10

set classes {
  ring {west_* east_*}
  tile {tile*}
  bridge {bridge_*}
  register {reg_*}
}

# Timing groups of one pin in a Liberty text, as {type {table {index values}}}
proc liberty_pin {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} { error "the view has no pin $pin" }
  set depth 0
  set end -1
  set length [string length $text]
  for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { set end $i; break } }
    }
  }
  if {$end < 0} { error "pin $pin of the view does not end" }
  set groups {}
  foreach chunk [lrange [split [string map [list "timing() \{" \x01] [string range $text $start $end]] \x01] 1 end] {
    if {![regexp {related_pin\s*:\s*"clk"} $chunk]} continue
    if {![regexp {timing_type\s*:\s*(\w+)} $chunk -> type]} { error "pin $pin of the view has a timing group without a type" }
    set tables {}
    foreach {all table index values} [regexp -all -inline {(\w+)\([^)]*\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)} $chunk] {
      dict set tables $table [list [string map {, " "} $index] [string map {, " "} $values]]
    }
    dict set groups $type $tables
  }
  return $groups
}

# A scalar, or a table over load interpolated at one load
proc table_value {table load} {
  lassign $table index values
  if {[llength $values] == 1} { return [lindex $values 0] }
  if {[llength $index] != [llength $values]} { error "a table of the view has [llength $index] loads and [llength $values] values" }
  for {set i 1} {$i < [llength $index] - 1 && $load > [lindex $index $i]} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc ps {time} { return [sta::time_sta_ui $time] }

if {[catch {
  source [file join [file dirname [info script]] timing.tcl]
  set liberty [require_file [setting CHECK_LIBERTY ""] "quadrant Liberty view"]
  set report [setting CHECK_REPORT $repository/build/handoff/check/liberty_${corner}.rpt]
  file mkdir [file dirname $report]
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  if {![regexp {cell\s*\(\s*"?quadrant"?\s*\)} $text]} { error "$liberty has no cell quadrant" }
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text]} {
    error "$liberty is not in ps and fF"
  }
  regexp {library\s*\(\s*"?([^")\s]+)} $text -> library
  puts "view $liberty (library $library)"

  # Worst path of each class as signed off
  set worst {}
  close [open $report w]
  dict for {class patterns} $classes {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} { error "no inputs or no outputs match $patterns" }
    foreach {kind delay side ports} [list setup max -from $inputs hold min -from $inputs output max -to $outputs] {
      set chosen ""
      foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        if {$chosen eq "" || [$end slack] < [$chosen slack]} { set chosen $end }
      }
      if {$chosen eq ""} { error "no $kind path of the $class ports" }
      set port [get_full_name [expr {$kind eq "output" ? [$chosen pin] : [[[$chosen path] start_path] pin]}]]
      dict set worst $class $kind [list $port [ps [$chosen slack]]]
      sta::redirect_file_append_begin $report
      report_checks $side [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 1
      sta::redirect_file_end
    }
  }

  # write_timing_model times without the SDC's derates and the views come
  # from an SDC without a driving cell, so the flat side does the same. A
  # driving cell can't be unset, so each input gets one of no cell.
  unset_timing_derate
  foreach port [all_inputs] { sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all }

  set rows {}
  dict for {class kinds} $worst {
    dict for {kind found} $kinds {
      lassign $found port slack
      set groups [liberty_pin $text $port]
      set type [dict get {setup setup_rising hold hold_rising output rising_edge} $kind]
      if {![dict exists $groups $type]} { error "pin $port of the view has no $type arc" }
      set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
      foreach rf {rise fall} {
        set table [expr {$kind eq "output" ? "cell_$rf" : "${rf}_constraint"}]
        if {![dict exists $groups $type $table]} { error "the $type arc of $port has no $table" }
        set view [table_value [dict get $groups $type $table] $load]
        if {$kind eq "output"} {
          set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay max -group_path_count 1]
        } else {
          set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 1]
        }
        if {[llength $ends] != 1} { error "no flat $kind path for $rf at $port" }
        set end [lindex $ends 0]
        set data [expr {[ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]]}]
        switch $kind {
          setup { set flat [expr {$data - [ps [$end target_clk_delay]] + [ps [$end margin]]}] }
          hold { set flat [expr {[ps [$end target_clk_delay]] - $data + [ps [$end margin]]}] }
          output { set flat [ps [$end data_arrival_time]] }
        }
        lappend rows [list $class $kind $rf $port $slack $view $flat [expr {$view - $flat}] [get_full_name [$end pin]]]
      }
    }
  }
} message]} {
  puts "ERROR: $message"
  puts "FAIL $name none could-not-run"
  exit 2
}

# Results
set format "%-9s %-7s %-5s %-32s %9s %9s %9s %9s  %s"
puts [format $format class arc edge port slack view flat diff "flat endpoint"]
set largest 0.0
set failed 0
foreach row $rows {
  lassign $row class kind rf port slack view flat difference endpoint
  puts [format $format $class $kind $rf $port [format %.1f $slack] [format %.1f $view] [format %.1f $flat] [format %+.1f $difference] $endpoint]
  if {abs($difference) > abs($largest)} { set largest $difference }
  if {abs($difference) > $tolerance} { incr failed }
}
puts "slack is flat as signed off, view and flat are the arc (ps, at the SDC's load for outputs) with no derate"
set figure [format "largest_difference=%+.1fps,arcs=%d,over=%d" $largest [llength $rows] $failed]
if {$failed == 0} {
  puts "PASS $name $figure |difference|<=${tolerance}ps"
  exit 0
}
puts "FAIL $name $figure |difference|<=${tolerance}ps"
exit 1
