# Quadrant figures after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_quadrant_place.rpt w]

# timing at the slow corner
puts $report "corner: $::env(CORNER)"
puts $report "wns_ps: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "tns_ps: [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"

# The bridge region is the region of the synthesized cells' group.
set region [$block findRegion bridge_region]
set box [lindex [$region getBoundaries] 0]
set region_area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]

set own_cells 0
set unfenced_cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
  if {[$master isBlock]} {
    if {$inside && [$master getName] ne "ring_stop"} {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {[$inst getGroup] ne "NULL"} {
    incr own_cells
  } else {
    incr unfenced_cells
  }
  if {$inside} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report "own_cells: $own_cells"
puts $report "unfenced_cells: $unfenced_cells"
puts $report "tap_cells: $taps"
puts $report "bridge_region_um2: [format %.0f $region_area]"
puts $report "bridge_region_utilization: [format %.3f [expr {($cell_area + $macro_area) / $region_area}]]"
set die [$block getDieArea]
puts $report "die_um: [format %.3f [expr {double([$die getDX]) / $dbu}]] x [format %.3f [expr {double([$die getDY]) / $dbu}]]"
close $report

# worst setup slack by kind of endpoint
set registers [lmap pin [all_registers -data_pins] { get_full_name $pin }]
set stops [get_cells -filter "ref_name == ring_stop"]
set groups [dict create \
  partition_inputs [lmap pin [get_pins -of_objects $stops -filter "direction == input"] { get_full_name $pin }] \
  bridge [lsearch -all -inline -glob $registers u_bridge*] \
  registers [lsearch -all -inline -glob $registers u_registers*] \
  top [lsearch -all -inline -regexp $registers {^(?!u_bridge|u_registers)}] \
  outputs [lmap port [all_outputs] { get_full_name $port }]]

set paths_file $::env(REPORTS_DIR)/3_quadrant_place_paths.rpt
close [open $paths_file w]
set summary [open $::env(REPORTS_DIR)/3_quadrant_place.rpt a]
dict for {kind pins} $groups {
  set worst [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
  puts $summary "worst_${kind}_slack_ps: $slack"
  set paths [open $paths_file a]
  puts $paths "==== $kind ([llength $pins] endpoints): worst slack $slack ps"
  close $paths
  report_checks -to $pins -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    >> $paths_file
}
close $summary
