# Quadrant figures after a placement step, into $report_name.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/$report_name.rpt w]

# Timing at the slow corner, first as the flow sees it, then with scan_en
# held low as in the functional sign-off mode. The flow leaves scan_en free,
# and its paths to every scan flop's SE pin would hide the functional ones.
puts $report "corner: $::env(CORNER)"
puts $report "scan_en_free_wns_ps: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
set_case_analysis 0 [get_ports scan_en]
puts $report "wns_ps: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "tns_ps: [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"

# bridge region between u_stop1 and u_stop2
set halo [expr {round($::env(QUADRANT_ROW_HALO) * $dbu)}]
set stop1 [[$block findInst u_stop1] getBBox]
set stop2 [[$block findInst u_stop2] getBBox]
set x_min [expr {[$stop1 xMax] + $halo}]
set x_max [expr {[$stop2 xMin] - $halo}]
set y_min [$stop1 yMin]
set y_max [$stop1 yMax]
set region_area [expr {double($x_max - $x_min) * ($y_max - $y_min) / $dbu / $dbu}]

# Cells by place, each counted where its centre lies
set bridge_cells 0
set channel_cells 0
set channel_logic 0
set taps 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside [expr {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max}]
  if {[$master isBlock]} {
    if {$inside} {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
  } elseif {$inside} {
    incr bridge_cells
  } else {
    incr channel_cells
    if {![regexp {^(BUF|INV|HB|TIE|DLL)} $name]} {
      incr channel_logic
    }
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {$inside} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report "cells: [expr {$bridge_cells + $channel_cells}]"
puts $report "bridge_region_cells: $bridge_cells"
puts $report "channel_cells: $channel_cells"
puts $report "channel_logic_cells: $channel_logic"
puts $report "scan_flops: $flops"
puts $report "tap_cells: $taps"
puts $report "bridge_region_um: [format %.3f [expr {double($x_max - $x_min) / $dbu}]] x [format %.3f [expr {double($y_max - $y_min) / $dbu}]]"
puts $report "bridge_region_utilization: [format %.3f [expr {($cell_area + $macro_area) / $region_area}]]"
set die [$block getDieArea]
puts $report "die_um: [format %.3f [expr {double([$die dx]) / $dbu}]] x [format %.3f [expr {double([$die dy]) / $dbu}]]"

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
dict for {kind slack} $worst {
  puts $report "worst_${kind}_slack_ps: $slack"
}
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${report_name}_paths.rpt
unset_case_analysis [get_ports scan_en]
