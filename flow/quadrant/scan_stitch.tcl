# Quadrant scan chains: two partition chains, then a top segment

# The RTL runs chain k from scan_in[k] through one partition chain and the
# chain of the same number in the neighbouring partition: u_stop1 then
# u_stop0 for chains 0 to 7, u_stop2 then u_stop3 for chains 8 to 15. Here
# the top's own flops join at the tail, the west half of the bridge region
# on chains 0 to 7 and the east half on 8 to 15, between the second
# partition's scan_out and scan_out[k], ending in a lockup latch. Every
# partition scan pin thus keeps the driver that the RTL gives it.
set block [ord::get_db_block]
set db [ord::get_db]
set band [expr {2.7 * [$block getDbUnitsPerMicron]}]
set stop_chains 8
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 981 "scan stitch: no port $name"
  }
  return $bterm
}

proc scan_pin {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "scan stitch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 983 "scan stitch: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# The net on an output pin, made if the pin has none
proc output_net {block iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

# The output pin on a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Removes the buffers that drive nothing, from a net back towards its source
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]]
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq "NULL"} { return }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return }
    set source [[$inst findITerm A] getNet]
    utl::info FLW 976 "scan stitch: removed [$inst getName], which drove nothing once the port's buffer was taken"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $source
  }
}

# A buffer beside a partition's scan input, in the south channel. The
# partition's Liberty view gives its pins no transition limit, so
# repair_design would leave a long wire into the pin unbuffered.
proc buffer_before {block iterm name} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  set edge [[[$iterm getInst] getBBox] yMin]
  set gap [expr {round(2 * $::env(QUADRANT_ROW_HALO) * [$block getDbUnitsPerMicron])}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$edge - $gap}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Serpentine order of the placed scan flops in each half
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
set count [llength $flops]
if {$count < 2 * $stop_chains} {
  utl::error FLW 984 "scan stitch: only $count scan flops"
}
set halves [list [lrange $flops 0 [expr {$count / 2 - 1}]] [lrange $flops [expr {$count / 2}] end]]

# The flops of each clock net (the root clock or a gate's output) are kept
# together, and the groups follow each other by the median serpentine
# position of their flops. A shift path between two clock gates crosses two
# branches of the tree and needs hold buffers for their skew.
set segments {}
foreach half $halves {
  set ordered {}
  foreach entry $half {
    lassign $entry x y name inst
    set row [expr {int($y / $band)}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $name $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ordered]]]
  array unset members
  set rank 0
  foreach entry $ordered {
    set clock_net [[[lindex $entry 3] findITerm CLK] getNet]
    set group [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    lappend members($group) $rank
    lappend groups $group
    incr rank
  }
  set grouped {}
  foreach entry $ordered group $groups {
    set ranks $members($group)
    lappend grouped [list [lindex $ranks [expr {[llength $ranks] / 2}]] [llength $grouped] {*}[lrange $entry 2 3]]
  }
  unset groups
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $grouped]]
  set size [llength $ordered]
  for {set part 0} {$part < $stop_chains} {incr part} {
    set first [expr {$part * $size / $stop_chains}]
    set last [expr {($part + 1) * $size / $stop_chains - 1}]
    lappend segments [lmap entry [lrange $ordered $first $last] { lindex $entry 3 }]
  }
}

# The RTL runs each chain through two partition chains and ties the second
# partition's scan_out to the port. The top's flops go in at the tail.
set chain 0
foreach segment $segments {
  if {$chain < $stop_chains} {
    set stops {u_stop1 u_stop0}
    set index $chain
  } else {
    set stops {u_stop2 u_stop3}
    set index [expr {$chain - $stop_chains}]
  }

  # A buffer beside each partition scan input, on the net that the RTL gives it
  foreach stop $stops {
    set iterm [scan_pin $block $stop "scan_in\[$index\]"]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 988 "scan stitch: $stop scan_in\[$index\] is not connected"
    }
    $iterm disconnect
    [buffer_before $block $iterm scan_buffer_${stop}_$index] connect $net
  }

  # The port's buffer, or the port itself, comes off the partition's output.
  # The port's driver is found from the port, because by this stage the
  # placement's repair may have put buffers between the partition's scan_out
  # and the port's buffer. Those are left without loads and are removed. A
  # search of the partition's own net misses the port's buffer behind them
  # and leaves the port driven twice (qt-14, sign-off's structure check).
  set last [lindex $stops end]
  set shift_net [output_net $block [scan_pin $block $last "scan_out\[$index\]"] "scan_${last}_$index"]
  set tail_port [scan_port $block "scan_out\[$chain\]"]
  set port_buffer "NULL"
  set port_net [$tail_port getNet]
  if {$port_net ne "NULL" && $port_net ne $shift_net} {
    set driver [net_driver $port_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 939 "scan stitch: scan_out\[$chain\] is driven by neither a buffer nor $last"
    }
    set port_buffer [$driver getInst]
    set old_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    remove_unloaded_buffers $old_net
  } elseif {$port_net eq $shift_net} {
    $tail_port disconnect
  }

  # top segment, flop to flop through QN
  foreach flop $segment {
    [$flop findITerm SI] connect $shift_net
    set shift_net [output_net $block [$flop findITerm QN] "[$flop getName]_scan_qn"]
  }

  # Lockup latch on the last flop's clock, placed beside it
  set tail [lindex $segment end]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm D] connect $shift_net
  [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
  lassign [$tail getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set shift_net [odb::dbNet_create $block "scan_top_$chain"]
  [$latch findITerm Q] connect $shift_net

  # Tail on scan_out through the port's buffer. Without one, a buffer of
  # its own goes at the port, as the sign-off's port-buffer rule asks.
  if {$port_buffer ne "NULL"} {
    [$port_buffer findITerm A] connect $shift_net
  } else {
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $tail_port connect $out_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm Y] connect $out_net
    set core [$block getCoreArea]
    set pin [$tail_port getBBox]
    set bx [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set by [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
  }

  utl::info FLW 985 "scan stitch: chain $chain runs through $stops chain $index, then [llength $segment] top flops"
  incr chain
}

# every scan input of a top flop and a partition taken
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
  if {$master eq "ring_stop"} {
    for {set index 0} {$index < $stop_chains} {incr index} {
      if {[[$inst findITerm "scan_in\[$index\]"] getNet] eq "NULL"} {
        incr loose
      }
    }
  }
}
if {$loose > 0} {
  utl::error FLW 986 "scan stitch: $loose scan inputs left open"
}
utl::info FLW 987 "scan stitch: $count top flops in [llength $segments] chains"
