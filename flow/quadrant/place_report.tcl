# Quadrant figures after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_quadrant_place.rpt w]

# Timing at the slow corner, first as the flow sees it, then with scan_en
# held low as in the functional sign-off mode. The flow leaves scan_en free,
# and its unbuffered net to every scan flop would hide the functional paths.
puts $report "corner: $::env(CORNER)"
puts $report "scan_en_free_wns_ps: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
set_case_analysis 0 [get_ports scan_en]
puts $report "wns_ps: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "tns_ps: [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"

# The bridge region is the fence of the synthesized cells.
set region [$block findRegion bridge_region]
set boxes [$region getBoundaries]
set x_min [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]]
set y_min [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]]
set x_max [tcl::mathfunc::max {*}[lmap b $boxes { $b xMax }]]
set y_max [tcl::mathfunc::max {*}[lmap b $boxes { $b yMax }]]
set region_area [expr {double($x_max - $x_min) * ($y_max - $y_min) / $dbu / $dbu}]

set own_cells 0
set unfenced_cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  set inside [expr {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max}]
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
puts $report "die_um: [format %.3f [expr {double([$die dx]) / $dbu}]] x [format %.3f [expr {double([$die dy]) / $dbu}]]"
close $report

# Worst setup slack by kind of endpoint, from the 2,000 worst endpoints. A
# kind that has none among them is reported as "none".
proc endpoint_kind {name} {
  if {[regexp {^u_stop[0-9]+/} $name]} {
    return partition_inputs
  } elseif {[string match u_bridge* $name]} {
    return bridge
  } elseif {[string match u_registers* $name]} {
    return registers
  } elseif {[string first / $name] < 0} {
    return outputs
  }
  return top
}

set worst [dict create partition_inputs none bridge none registers none top none outputs none]
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1]
foreach path $ends {
  set kind [endpoint_kind [get_full_name [get_property $path endpoint]]]
  if {[dict get $worst $kind] eq "none"} {
    dict set worst $kind [format %.1f [get_property $path slack]]
  }
}
set summary [open $::env(REPORTS_DIR)/3_quadrant_place.rpt a]
dict for {kind slack} $worst {
  puts $summary "worst_${kind}_slack_ps: $slack"
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_quadrant_place_paths.rpt
unset_case_analysis [get_ports scan_en]
