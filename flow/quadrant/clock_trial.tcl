# Clock trial: the tree stage without timing repair, then the clock paths of
# the bridge's registers stage by stage (SS, placement estimate): the
# earliest, the median and the latest register with every buffer and clock
# gate from the port, the number of stages below the bridge tap for every
# fifth register, and each clock gate's registers. Run as POST_CTS_TCL of
# the top's do-cts on a copy of a placed database (runs/README.rst, The
# bridge tap at the root of its tree), for example
#
#   make -C WORK -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/quadrant/config.mk \
#     WORK_HOME=WORK NUM_CORES=3 RING_STOP_VIEWS=VIEWS \
#     POST_CTS_TCL=$PWD/flow/quadrant/clock_trial.tcl do-cts
source [file join [file dirname [info script]] htree.tcl]

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set drv [$net getFirstOutput]
  if {$drv eq "NULL"} { return "" }
  return $drv
}
proc input_of {inst} {
  foreach name {A CLK} {
    set it [$inst findITerm $name]
    if {$it ne "NULL"} { return $it }
  }
  return ""
}
proc chain {pin} {
  set it [sta::sta_to_db_pin $pin]
  set out {}
  while {1} {
    set drv [driver_of $it]
    if {$drv eq ""} break
    set dinst [$drv getInst]
    set pn "[$dinst getName]/[[$drv getMTerm] getName]"
    set t [clock_arrival [get_pins $pn] slow]
    set loc [$dinst getLocation]
    lappend out [format "%-40s %-22s %7.1f (%6.1f,%6.1f) fanout %d" [$dinst getName] [[$dinst getMaster] getName] $t [um [lindex $loc 0]] [um [lindex $loc 1]] [llength [[$drv getNet] getITerms]]]
    set it [input_of $dinst]
    if {$it eq ""} break
  }
  return [lreverse $out]
}
set times {}
foreach pin $::quadrant_registers {
  set t [clock_arrival $pin slow]
  if {$t ne ""} { lappend times [list $pin $t] }
}
set times [lsort -real -index 1 $times]
puts "bridge registers: [llength $times]"
foreach which [list [lindex $times 0] [lindex $times [expr {[llength $times]/2}]] [lindex $times end]] {
  lassign $which name t
  puts "--- [get_full_name $name] [format %.1f $t]"
  foreach line [chain $name] { puts "  $line" }
}
# depth histogram: stages between bridge tap and register
set hist {}
set gates {}
set k 0
foreach entry $times {
  incr k
  if {$k % 5} continue
  lassign $entry name t
  set c [chain $name]
  set n 0; set g ""
  set after 0
  foreach line $c {
    if {[string match "htree_tap_bridge*" $line]} { set after 1; continue }
    if {$after} { incr n }
    if {[string match "* ICG*" $line]} { set g [lindex $line 0] }
  }
  dict incr hist $n
  if {$g ne ""} { dict lappend gates $g $t }
}
puts "stages below the bridge tap (count of registers): $hist"
puts "clock gates: [dict size $gates]"
set rows {}
dict for {g ts} $gates {
  set sum [tcl::mathop::+ {*}$ts]
  lappend rows [list $g [llength $ts] [expr {$sum/[llength $ts]}] [tcl::mathfunc::min {*}$ts] [tcl::mathfunc::max {*}$ts]]
}
foreach r [lsort -real -index 2 $rows] { puts [format "gate %-50s regs %4d mean %6.1f min %6.1f max %6.1f" {*}$r] }
