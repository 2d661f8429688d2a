# Quadrant floorplan: partitions, bridge macros and bridge region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Partition origins sit on a 1.728 um grid, a common multiple of the M3 to M7
# pitches and of the site width, so that every partition pin lands on a track
# of the top.
proc on_grid {value} {
  set grid 1.728
  return [expr {round($value / $grid) * $grid}]
}

# partitions
set stops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ring_stop"} {
    lappend stops [list [$inst getName] $inst]
  }
}
set stops [lsort -dictionary -index 0 $stops]
if {[llength $stops] != 4} {
  utl::error FLW 941 "expected 4 ring_stop instances, found [llength $stops]"
}

set stop_master [[lindex $stops 0 1] getMaster]
set stop_width [microns [$stop_master getWidth]]
set stop_height [microns [$stop_master getHeight]]

set edge_channel $::env(QUADRANT_EDGE_CHANNEL)
set channel $::env(QUADRANT_CHANNEL)
set bridge_width $::env(QUADRANT_BRIDGE_WIDTH)
set stop_y [on_grid $::env(QUADRANT_SOUTH_CHANNEL)]

set stop_x [list [on_grid $edge_channel]]
lappend stop_x [on_grid [expr {[lindex $stop_x 0] + $stop_width + $channel}]]
lappend stop_x [on_grid [expr {[lindex $stop_x 1] + $stop_width + $bridge_width}]]
lappend stop_x [on_grid [expr {[lindex $stop_x 2] + $stop_width + $channel}]]

# Every copy is placed R0, so that a stop's east pins face the west pins of
# the next one at the same height and the ring runs straight through.
foreach entry $stops x $stop_x {
  lassign $entry name inst
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($stop_y * $dbu)}]
  $inst setPlacementStatus LOCKED
  utl::info FLW 942 "$name at ($x, $stop_y) R0"
}

# bridge region between u_stop1 and u_stop2
set bridge_left [expr {[lindex $stop_x 1] + $stop_width + $::env(QUADRANT_ROW_HALO)}]
set bridge_right [expr {[lindex $stop_x 2] - $::env(QUADRANT_ROW_HALO)}]
set bridge_bottom $stop_y
set bridge_top [expr {$stop_y + $stop_height}]

# bridge macros
# The ten egress macros stand in one row along the south of the bridge
# region, the eastbound queue in the west half. They face each other in
# pairs (MY beside R0), so each pin channel serves the left-edge pins of two
# macros and their hold buffers.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 10} {
  utl::error FLW 943 "expected 10 fakeregfile_128x64 instances, found [llength $macros]"
}

set macro_master [[lindex $macros 0 1] getMaster]
set macro_width [microns [$macro_master getWidth]]
set pin_channel $::env(QUADRANT_MACRO_PIN_CHANNEL)
set pair_gap 1.08
set pair_width [expr {2 * $macro_width + $pin_channel}]
set row_width [expr {5 * $pair_width + 4 * $pair_gap}]
if {$row_width > $bridge_right - $bridge_left} {
  utl::error FLW 944 "macro row of $row_width um does not fit the bridge region"
}
set row_left [expr {($bridge_left + $bridge_right - $row_width) / 2}]

set index 0
foreach entry $macros {
  lassign $entry name inst
  set pair [expr {$index / 2}]
  set x [expr {$row_left + $pair * ($pair_width + $pair_gap)}]
  if {$index % 2} {
    set x [expr {$x + $macro_width + $pin_channel}]
    set orient R0
  } else {
    set orient MY
  }
  # Snap to the site width and to the M4 pitch of the macro pins.
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($bridge_bottom / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  incr index
}

source [file join [file dirname [info script]] pins.tcl]
