# Clock gate clones ahead of the tree

# Most of the bridge's 74 clock gates drive 86 to 354 registers, and the
# tree builder puts up to three buffer levels behind each of them. That
# makes the bridge tree deeper than a partition's, so the bridge tap leads
# the partitions' taps once the registers are balanced. Each gate is cloned
# here into one gate per group of at most QUADRANT_GATE_GROUP registers,
# split by position and placed at the group's centre, so that the tree
# needs about one leaf level behind a gate. The clones share the gate's
# enable, test enable and clock input.
set block [ord::get_db_block]
set group_limit $::env(QUADRANT_GATE_GROUP)
if {$group_limit <= 0} {
  return
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits loads into count groups of about equal size, halving along the
# longer side of their bounding box each time.
proc split_loads {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[iterm_centre $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_loads [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# A stronger gate drives its group, or the leaf buffer above it, directly.
set gate_cell ""
if {[info exists ::env(QUADRANT_GATE_CELL)] && $::env(QUADRANT_GATE_CELL) ne ""} {
  set gate_cell [[ord::get_db] findMaster $::env(QUADRANT_GATE_CELL)]
  if {$gate_cell eq "NULL"} {
    utl::error FLW 946 "cts: clock gate cell $::env(QUADRANT_GATE_CELL) not found"
  }
  foreach gate $gates {
    $gate swapMaster $gate_cell
  }
}

set clones 0
set cloned_gates 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set count [expr {int(ceil(double([llength $loads]) / $group_limit))}]
  if {$count <= 1} continue

  set groups [split_loads $loads $count]
  set master [$gate getMaster]
  set gate_name [$gate getName]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group] - $half_width}]
    set y [expr {$sum_y / [llength $group] - $half_height}]
    if {$index == 0} {
      # the gate itself keeps the first group
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
      continue
    }
    set clone [odb::dbInst_create $block $master ${gate_name}_clone$index]
    set clone_output [odb::dbNet_create $block ${gate_name}_clone${index}_gclk]
    $clone_output setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    [$clone findITerm GCLK] connect $clone_output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_output
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
    incr clones
  }
  incr cloned_gates
}
global_connect
detailed_placement
utl::info FLW 947 "cts: $cloned_gates of [llength $gates] clock gates cloned into $clones more, at most $group_limit registers a gate"
