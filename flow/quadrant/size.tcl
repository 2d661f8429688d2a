# Width of the bridge region from the synthesized top

set utilization 0.52
set row_height 0.27
set tap_distance 25.0
set halo 1.08
set grid 1.728

read_db $::env(QUADRANT_SYNTH_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Standard cells, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set stop_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq "ring_stop"} {
    set stop_height [expr {[$master getHeight] / 1e3}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$stop_height == 0.0} {
  error "no ring_stop instance in the netlist"
}

# Region as tall as a partition, widened for its own tap cells
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / 1e6}]
set width [expr {($cell_area + $macro_area) / $utilization / $stop_height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {int($stop_height / $row_height)}]
  set taps [expr {$rows * (2 + int($width / $tap_distance))}]
  set width [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization / $stop_height}]
}

# The gap between u_stop1 and u_stop2 also holds the row halo on each side.
set gap [expr {ceil(($width + 2 * $halo) / $grid) * $grid}]

set out [open $::env(QUADRANT_SIZE_MK) w]
puts $out "# from [file tail $::env(QUADRANT_SYNTH_DB)]: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts $out "export QUADRANT_BRIDGE_WIDTH = [format %.3f $gap]"
close $out
puts "bridge region [format %.1f $width] x [format %.1f $stop_height] um, gap [format %.3f $gap] um"
