# Quadrant clock: H-tree from the clk port to the partitions and the bridge tree

# The bridge tree is built first by clock_tree_synthesis on clk, with the
# partitions and macros taken off (cts_sinks_off.tcl). Building it from a tap
# net with -clk_nets instead leaves every net behind the 74 clock gates
# unbalanced against the free registers. The H-tree is then cut in between
# the port and that tree.
#
# The legs and the partition taps skip the global router and get their
# guides from tap_guides.tcl after it (grt_layers.tcl): M6 along the south
# channel, and M7 up to each partition's pin, since the router blocks M7
# over a partition. The rest of the tree routes in the clock layer range.
# OpenROAD has no per-net layer range, and a non-default rule sets only
# width and spacing.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow fast}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer that takes over the given loads of net, or all of them,
# returning its output net. Nets take the buffer's name with a clk_ prefix,
# because a netlist can't hold a wire and an instance of the same name.
proc buffer_after {net master name x y {loads {}}} {
  set block [ord::get_db_block]
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clk_$name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# A buffer on a new net driven by net, returning its output net
proc buffer_from {net master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clk_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Takes out the buffer that drives net, which buffer_after made, moving
# net's loads back to the buffer's input net, which it returns.
proc unbuffer {net} {
  set block [ord::get_db_block]
  set buffer [[$net getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $net
  return $input
}

# Latest rising clock arrival at a pin object, in ps, at one corner
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# Clock pins of the top's registers, clock gates and macros left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# {mean min max} of the clock arrival over pins, in ps
proc arrival_spread {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    utl::error FLW 991 "clock: no propagated arrival at $corner"
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Partition latency
# The partition's view session measures its registers' clock latency from
# the clk pin (flow/ring_stop/abstract.tcl, ring_stop_<corner>_clock.txt):
# min, mean and max in ps. The view's max_clock_tree_path is not used,
# because a view session whose extraction never reaches the timer writes
# too little there (222.8 ps at SS where the registers lie 228 to 296 ps
# behind the pin, qt-8).
proc partition_clock {file} {
  if {![file readable $file]} {
    utl::error FLW 992 "clock: no partition clock latency file $file; write the views again"
  }
  set channel [open $file]
  set figures {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(min|mean|max)\s+([0-9.]+)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $channel
  foreach key {min mean max} {
    if {![dict exists $figures $key]} {
      utl::error FLW 993 "clock: no $key latency in $file"
    }
  }
  return $figures
}

set insertion_limit 595.0
set insertion_aim 570.0
set ::quadrant_partition_latency {}
foreach corner $corners {
  set figures [partition_clock $::env(QUADRANT_PARTITION_[string toupper $corner]_CLOCK)]
  if {[dict get $figures max] > $insertion_limit} {
    utl::error FLW 995 "clock: the partition's registers lie up to [dict get $figures max] ps from its pin at $corner"
  }
  dict set ::quadrant_partition_latency $corner $figures
}

# Geometry
set core [$block getCoreArea]
set die [$block getDieArea]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
lassign [centre_of $port_box] root_x root_y

set stops {}
foreach entry $::quadrant_partition_clocks {
  lassign $entry name pin
  set inst [$block findInst $name]
  lassign [centre_of [[$inst findITerm $pin] getBBox]] pin_x pin_y
  lappend stops [list $pin_x $name $pin $pin_y]
}
set stops [lsort -integer -index 0 $stops]
set stop_bottom [[[$block findInst [lindex $stops 0 1]] getBBox] yMin]

# The horizontal legs run along the middle of the south channel.
set leg_y [expr {([$core yMin] + $stop_bottom) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]

set master [[ord::get_db] findMaster $::env(QUADRANT_HTREE_BUFFER)]
set pad_master [[ord::get_db] findMaster $::env(QUADRANT_CLOCK_PAD_BUFFER)]
foreach cell [list $master $pad_master] {
  if {$cell eq "NULL"} {
    utl::error FLW 996 "clock: buffer $::env(QUADRANT_HTREE_BUFFER) or $::env(QUADRANT_CLOCK_PAD_BUFFER) not found"
  }
}
set half_width [expr {[$master getWidth] / 2}]

# Trunk repeaters
# Both halves get the repeater count of the longer one, so that the taps
# see the same number of stages.
set halves [list \
  west [list [lindex $stops 0] [lindex $stops 1]] \
  east [list [lindex $stops 2] [lindex $stops 3]]]
set longest 0
dict for {side pair} $halves {
  set branch_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set longest [expr {max($longest, abs($branch_x - $middle_x))}]
}
set spacing [expr {double($::env(QUADRANT_HTREE_SPACING)) * $dbu}]
set repeaters [expr {max(0, int(ceil($longest / $spacing)) - 1)}]

# Bridge tree off the port
set clock_net [[$block findBTerm clk] getNet]
set root_net $clock_net
set bridge_root [odb::dbNet_create $block clk_htree_bridge_root]
$bridge_root setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $bridge_root
}

# West and east halves
# Each half is a trunk driver at the middle, its repeaters, a branch
# buffer halfway between the two partitions' pins, and one tap buffer under
# each pin. The tap buffer's net climbs to the pin on M7.
set tap_nets {}
set leg_steps {}
set tap_offsets {}
dict for {side pair} $halves {
  set branch_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set step [expr {($branch_x - $middle_x) / ($repeaters + 1)}]
  lappend leg_steps [expr {abs($step)}]
  foreach stop $pair {
    lappend tap_offsets [expr {abs([lindex $stop 0] - $branch_x)}]
  }
  set net [buffer_from $root_net $master htree_${side}_0 [expr {$middle_x - $half_width}] $leg_y]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$middle_x + $index * $step - $half_width}]
    set net [buffer_from $net $master htree_${side}_$index $x $leg_y]
  }
  set net [buffer_from $net $master htree_${side}_branch [expr {$branch_x - $half_width}] $leg_y]
  foreach stop $pair {
    lassign $stop pin_x name pin
    set tap [buffer_from $net $master htree_tap_$name [expr {$pin_x - $half_width}] $leg_y]
    [[$block findInst $name] findITerm $pin] connect $tap
    dict set tap_nets $name $tap
  }
}

# Bridge branch
# The same number of stages as a partition's branch. Its tap sits where the
# bridge's own tree begins, at the centre of the tree's root buffers, as a
# partition's tap reaches the partition's clock pin, where the partition's
# tree begins; the stages ahead of it run as repeaters from the middle of
# the leg to the tap, so that the 77 um wire to the bridge tree's first
# buffer lies ahead of the tap and not behind it (52 ps of a 57.6 ps tap
# lead at the tree stage with the tap in the south channel, qt-14).
set bridge_x 0.0
set bridge_y 0.0
set bridge_roots 0
foreach iterm [$bridge_root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    set bridge_x [expr {$bridge_x + $x}]
    set bridge_y [expr {$bridge_y + $y}]
    incr bridge_roots
  }
}
if {!$bridge_roots} {
  utl::error FLW 994 "clock: the bridge tree has no root buffer on clk"
}
set bridge_x [expr {$bridge_x / $bridge_roots}]
set bridge_y [expr {$bridge_y / $bridge_roots}]
# The tap then drives what those root buffers drove, and they are removed.
# Beside the tap they would be a second buffer in series, so every bridge
# path loses one stage (7 to 9 buffers below the tap against a partition's
# 232 ps from its pin, qt-14 tree stage).
set root_buffers {}
foreach iterm [$bridge_root getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
      utl::error FLW 989 "clock: [$inst getName] on the bridge tree's root net is not a buffer"
    }
    lappend root_buffers $inst
  }
}
foreach inst $root_buffers {
  unbuffer [[$inst findITerm Y] getNet]
}
set stages [expr {$repeaters + 2}]
set net $root_net
if {$::env(QUADRANT_BRIDGE_BRANCH) eq "leg"} {
  # The branch copies a partition's on the leg: the same stages, as far
  # apart, out to the west and back, and a tap whose net climbs to the
  # bridge tree's root as a partition's tap net climbs to its pin. Match
  # buffers in a short branch are cell delay where a partition's branch is
  # mostly wire, so they balance the taps at SS and leave the bridge tap
  # early at FF (18 ps, qt-15 trial).
  set leg_step [expr {[tcl::mathop::+ {*}$leg_steps] / [llength $leg_steps]}]
  set tap_offset [expr {[tcl::mathop::+ {*}$tap_offsets] / [llength $tap_offsets]}]
  set outward [expr {$stages / 2}]
  set x $middle_x
  for {set index 0} {$index < $stages} {incr index} {
    if {$index > 0} {
      set x [expr {$index <= $outward ? $x - $leg_step : $x + $leg_step}]
    }
    set net [buffer_from $net $master htree_bridge_$index [expr {$x - $half_width}] $leg_y]
  }
  set tap_x [expr {$x + $tap_offset}]
  set tap_y $leg_y
} else {
  for {set index 0} {$index < $stages} {incr index} {
    set share [expr {double($index) / $stages}]
    set x [expr {$middle_x + $share * ($bridge_x - $middle_x) - $half_width}]
    set y [expr {$leg_y + $share * ($bridge_y - $leg_y)}]
    set net [buffer_from $net $master htree_bridge_$index $x $y]
  }
  set tap_x $bridge_x
  set tap_y $bridge_y
}
set bridge_tap_buffer [odb::dbInst_create $block $master htree_tap_bridge]
[$bridge_tap_buffer findITerm A] connect $net
[$bridge_tap_buffer findITerm Y] connect $bridge_root
$bridge_tap_buffer setLocation [expr {round($tap_x - $half_width)}] [expr {round($tap_y)}]
$bridge_tap_buffer setPlacementStatus PLACED
utl::info FLW 990 "clock: bridge tap at ([format %.1f [um $tap_x]], [format %.1f [um $tap_y]]) um, the bridge tree's root at\
 ([format %.1f [um $bridge_x]], [format %.1f [um $bridge_y]]) um, the centre of $bridge_roots root buffers"
dict set tap_nets bridge $bridge_root
utl::info FLW 997 "clock: H-tree with $repeaters repeaters a half, legs at y [format %.3f [um $leg_y]] um"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bridge balance
# The bridge's registers and the partitions' registers (tap plus the
# partition's own latency) are brought to the same mean arrival at SS, by
# buffers on whichever side is early.
set ::quadrant_registers [register_clock_pins]
set ::quadrant_tap_pins [lmap stop $stops {get_pins [lindex $stop 1]/[lindex $stop 2]}]

# Gated branches
# The tree builder balances its gated branches against the free registers
# only coarsely, and an early branch takes setup from every path that it
# captures (a westbound payload gate's registers at 485 ps against the
# partitions' 554 ps, qt-14). A gate whose registers lie
# more than QUADRANT_GATE_BALANCE ps before the median of the bridge's
# registers at SS gets clock buffers ahead of its clock pin, one for about
# each buffer delay of the gap, and a second round corrects the count.
set gate_pins {}
foreach pin $::quadrant_registers {
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend gate_pins [$inst getName] $pin
      break
    }
    set iterm [$inst findITerm A]
  }
}
set times [lsort -real [lmap pin $::quadrant_registers {clock_arrival $pin slow}]]
set gate_target [lindex $times [expr {[llength $times] / 2}]]
set gate_step 25.0
set gate_buffers {}
set gate_count 0
foreach round {0 1} {
  dict for {name pins} $gate_pins {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set gap [expr {$gate_target - [lindex [arrival_spread $pins slow] 0]}]
    if {$round == 0 && $gap <= $::env(QUADRANT_GATE_BALANCE)} continue
    if {$round == 1 && ![dict exists $gate_buffers $name]} continue
    set add [expr {int(round($gap / $gate_step))}]
    lassign [centre_of [$gate getBBox]] x y
    for {set index 0} {$index < $add} {incr index} {
      set net [buffer_after [$clock_pin getNet] $pad_master htree_gate_pad_${gate_count} $x $y [list $clock_pin]]
      dict lappend gate_buffers $name $net
      incr gate_count
    }
    for {set index 0} {$index > $add && [llength [dict get $gate_buffers $name]] > 0} {incr index -1} {
      unbuffer [$clock_pin getNet]
      dict set gate_buffers $name [lrange [dict get $gate_buffers $name] 0 end-1]
    }
  }
  estimate_parasitics -placement
}
set early 0
dict for {name pins} $gate_pins {
  if {[lindex [arrival_spread $pins slow] 0] < $gate_target - $::env(QUADRANT_GATE_BALANCE)} { incr early }
}
utl::info FLW 949 [format "clock: %d buffers ahead of %d of %d clock gates, towards %.1f ps; %d gates still more than %s ps early" \
  $gate_count [dict size $gate_buffers] [dict size $gate_pins] $gate_target $early $::env(QUADRANT_GATE_BALANCE)]

proc partition_arrival {corner} {
  set sum 0.0
  foreach pin $::quadrant_tap_pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $::quadrant_tap_pins]}]
}

# Adds buffers after net until measure reaches target (ps at SS), the
# first taking over loads (default all). Each round inserts as many as the
# last measured delay a buffer suggests.
proc pad_clock {net prefix target measure x y {loads {}}} {
  set master [[ord::get_db] findMaster $::env(QUADRANT_CLOCK_PAD_BUFFER)]
  set count 0
  set delay 0.0
  set now [{*}$measure]
  for {set round 0} {$round < 8} {incr round} {
    set gap [expr {$target - $now}]
    if {$delay > 0 && $gap < $delay / 2} {
      break
    }
    if {$delay == 0 && $gap <= 0} {
      break
    }
    set add [expr {$delay > 0 ? max(1, int(round($gap / $delay))) : 1}]
    for {set index 0} {$index < $add} {incr index} {
      set net [buffer_after $net $master ${prefix}_$count $x $y $loads]
      set loads {}
      incr count
    }
    estimate_parasitics -placement
    set before $now
    set now [{*}$measure]
    set delay [expr {max(1.0, ($now - $before) / $add)}]
    # A first buffer that lands further from the target than none is taken
    # out again: it takes over all of the net's loads and can cost far more
    # than the gap (47 ps over at the bridge pad, qt-7).
    if {$round == 0 && $add == 1 && abs($now - $target) > abs($before - $target)} {
      set net [unbuffer $net]
      incr count -1
      estimate_parasitics -placement
      set now [{*}$measure]
      break
    }
  }
  utl::info FLW 998 "clock: $count buffers at $prefix, [format %.1f $now] ps against [format %.1f $target] ps"
  return $net
}

proc bridge_mean {} {
  return [lindex [arrival_spread $::quadrant_registers slow] 0]
}
proc partition_mean {} {
  return [expr {[partition_arrival slow] + [dict get $::quadrant_partition_latency slow mean]}]
}
# The bridge tap is read at the first of its loads, as the tap check does,
# so that a tap in the south channel counts its climb like a partition's.
proc bridge_tap {{corner slow}} {
  set net [get_nets -of_objects [get_pins htree_tap_bridge/Y]]
  set times {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [tcl::mathfunc::min {*}$times]
}

# When the bridge tree is the deeper one, the partitions wait for it on a
# common trunk ahead of both halves, which keeps them symmetric.
lassign [centre_of [$bridge_tap_buffer getBBox]] tap_x tap_y
set late [expr {[bridge_mean] - [partition_mean]}]
if {$late > 0} {
  set trunk_loads [list [[$block findInst htree_west_0] findITerm A] [[$block findInst htree_east_0] findITerm A]]
  pad_clock $root_net htree_trunk_pad [bridge_mean] partition_mean \
    [expr {$middle_x - $half_width}] $leg_y $trunk_loads
}

# Otherwise the bridge branch waits, first ahead of its tap, as far as
# the tap spread asks, and the rest behind the tap.
set early [expr {[partition_arrival slow] - [bridge_tap]}]
set spare [expr {[partition_mean] - [bridge_mean]}]
if {$early > 0 && $spare > 0} {
  set target [expr {[bridge_tap] + min($early, $spare)}]
  pad_clock [[$bridge_tap_buffer findITerm A] getNet] htree_bridge_match $target bridge_tap \
    $tap_x $tap_y [list [$bridge_tap_buffer findITerm A]]
}
set bridge_tree [pad_clock $bridge_root htree_bridge_pad [partition_mean] bridge_mean $bridge_x $bridge_y]

# Macro clocks
# The macros hang on the bridge tree's root net through a trunk buffer
# above the macro row and one buffer beside each macro's clock pins. They
# are clocked ahead of the registers, which suits their hold on inputs and
# their slow read data, without loading the tree.
set macros [lsort -unique [lmap entry $::quadrant_macro_clocks {lindex $entry 0}]]
set row_top 0
set row_left ""
set row_right 0
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set row_top [expr {max($row_top, [$box yMax])}]
  set row_left [expr {$row_left eq "" ? [$box xMin] : min($row_left, [$box xMin])}]
  set row_right [expr {max($row_right, [$box xMax])}]
}
set macro_trunk [buffer_from $bridge_tree $master htree_macro_trunk \
  [expr {($row_left + $row_right) / 2}] [expr {$row_top + 2 * $dbu}]]
set index 0
foreach name $macros {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set pins {}
  foreach entry $::quadrant_macro_clocks {
    if {[lindex $entry 0] eq $name} {
      lappend pins [$macro findITerm [lindex $entry 1]]
    }
  }
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [centre_of [$iterm getBBox]] x y
    set pin_x [expr {$pin_x + $x / [llength $pins]}]
    set pin_y [expr {$pin_y + $y / [llength $pins]}]
  }
  # into the pin channel beside the macro
  if {2 * $pin_x > [$box xMin] + [$box xMax]} {
    set x [expr {[$box xMax] + $dbu}]
  } else {
    set x [expr {[$box xMin] - $dbu - [$master getWidth]}]
  }
  set net [buffer_from $macro_trunk $master htree_macro_$index $x $pin_y]
  foreach iterm $pins {
    $iterm connect $net
  }
  incr index
}
utl::info FLW 999 "clock: $index macro clock buffers behind htree_macro_trunk"

# The trunk waits until the macros lead the registers by
# QUADRANT_MACRO_CLOCK_LEAD at SS. The lead covers the 50 ps of hold on
# their inputs, and more would come off the setup of their write paths.
proc macro_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets clk_htree_macro_*] -filter "direction == input"] {
    if {![string match htree_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc macro_mean {} {
  return [lindex [arrival_spread [macro_clock_pins] slow] 0]
}
estimate_parasitics -placement
lassign [centre_of [[$block findInst htree_macro_trunk] getBBox]] trunk_x trunk_y
pad_clock $bridge_tree htree_macro_pad [expr {[bridge_mean] - $::env(QUADRANT_MACRO_CLOCK_LEAD)}] macro_mean \
  $trunk_x $trunk_y [list [[$block findInst htree_macro_trunk] findITerm A]]

# Root padding
# The whole quadrant is delayed at the port until the registers land near
# the aim at SS. The aim is lowered where the latest register, the bridge's
# or a partition's, would pass the limit.
lassign [arrival_spread $::quadrant_registers slow] mean low high
set partition_tail [expr {[dict get $::quadrant_partition_latency slow max] - [dict get $::quadrant_partition_latency slow mean]}]
# The latest bridge register counts from the partitions' mean, which the
# padding moves, since the bridge's mean can lie after it.
set target [expr {min($insertion_aim, $insertion_limit - 5.0 - max($high - [partition_mean], $partition_tail))}]
set pad_x [expr {$root_x - $half_width}]
set padded [pad_clock $clock_net htree_root_pad $target partition_mean $pad_x $leg_y]

# The padding takes the count nearest its target, which can put the latest
# register past the limit: one pad less then.
set high [lindex [arrival_spread $::quadrant_registers slow] 2]
if {$high > $insertion_limit - 5.0 && $padded ne $clock_net} {
  unbuffer $padded
  estimate_parasitics -placement
  utl::info FLW 948 [format "clock: one root pad taken out, the latest register at %.1f ps" \
    [lindex [arrival_spread $::quadrant_registers slow] 2]]
}

global_connect
detailed_placement
estimate_parasitics -placement

# Figures
set report [open $::env(REPORTS_DIR)/4_quadrant_clock.rpt w]
foreach corner $corners {
  set taps {}
  dict for {name net} $tap_nets {
    if {$name eq "bridge"} {
      set time [bridge_tap $corner]
    } else {
      set time [clock_arrival [get_pins $name/clk] $corner]
    }
    lappend taps $time
    puts $report "tap_${name}_${corner}_ps: [format %.1f $time]"
  }
  set partition_taps [lrange $taps 0 3]
  puts $report "tap_spread_${corner}_ps: [format %.1f [expr {[tcl::mathfunc::max {*}$partition_taps] - [tcl::mathfunc::min {*}$partition_taps]}]]"
  puts $report "tap_spread_with_bridge_${corner}_ps: [format %.1f [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]"
  set latency [dict get $::quadrant_partition_latency $corner]
  set tap [partition_arrival $corner]
  lassign [arrival_spread $::quadrant_registers $corner] mean low high
  puts $report "partition_latency_${corner}_ps: [format %.1f [dict get $latency mean]] [format %.1f [dict get $latency min]] [format %.1f [dict get $latency max]]"
  puts $report "partition_registers_${corner}_ps: [format %.1f [expr {$tap + [dict get $latency mean]}]] [format %.1f [expr {$tap + [dict get $latency min]}]] [format %.1f [expr {$tap + [dict get $latency max]}]]"
  puts $report "bridge_registers_${corner}_ps: [format %.1f $mean] [format %.1f $low] [format %.1f $high]"
  lassign [arrival_spread [macro_clock_pins] $corner] mean low high
  puts $report "macro_clocks_${corner}_ps: [format %.1f $mean] [format %.1f $low] [format %.1f $high]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_quadrant_clock.rpt]
