# Route guides of the H-tree taps
#
# Each tap buffer sits in the south channel under its partition's clock pin.
# Its net gets the guides that the global router would give it with M7 open
# over the partition: a via stack at the buffer, an M6 run along the channel
# when the buffer is off the pin's column, the M7 column up to the pin and
# the pin's M6 gcell.

set block [ord::get_db_block]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc gcell_index {lines value} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}

proc gcell_span {lines first last} {
  if {$first > $last} {
    lassign [list $last $first] first last
  }
  set low [lindex $lines $first]
  set high [lindex $lines [expr {$last + 1}]]
  if {$high eq {}} {
    error "gcell $last is outside the grid"
  }
  return [list $low $high]
}

proc add_guide {net layer via_layer column_span row_span term} {
  set tech [[ord::get_db] getTech]
  lassign $column_span x0 x1
  lassign $row_span y0 y1
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $x0 $y0 $x1 $y1] 0
  set guide [lindex [$net getGuides] end]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set count 0
foreach net [$block getNets] {
  if {![string match clk_htree_tap_u_stop* [$net getName]]} {
    continue
  }
  $net clearSpecial
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }

  set driver {}
  set sink {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq "ring_stop"} {
      set sink $iterm
    }
  }
  if {$driver eq {} || $sink eq {} || [llength [$net getITerms]] != 2} {
    utl::error FLW 968 "[$net getName] is not one tap buffer driving one partition clock pin"
  }
  lassign [centre [$driver getBBox]] driver_x driver_y
  lassign [centre [$sink getBBox]] sink_x sink_y
  set driver_column [gcell_index $grid_x $driver_x]
  set driver_row [gcell_index $grid_y $driver_y]
  set sink_column [gcell_index $grid_x $sink_x]
  set sink_row [gcell_index $grid_y $sink_y]

  # via stack at the buffer
  set columns [gcell_span $grid_x $driver_column $driver_column]
  set rows [gcell_span $grid_y $driver_row $driver_row]
  set stack {M1 M2 M3 M4 M5 M6 M7}
  for {set level 0} {$level < 6} {incr level} {
    add_guide $net [lindex $stack $level] [lindex $stack [expr {$level + 1}]] \
      $columns $rows [expr {$level == 0}]
  }

  # along the channel to the pin's column
  if {$driver_column != $sink_column} {
    add_guide $net M6 M7 [gcell_span $grid_x $driver_column $sink_column] $rows 0
  }

  # up the column and onto the pin
  set columns [gcell_span $grid_x $sink_column $sink_column]
  add_guide $net M7 M7 $columns [gcell_span $grid_y $driver_row $sink_row] 0
  add_guide $net M6 M7 $columns [gcell_span $grid_y $sink_row $sink_row] 1
  incr count
}
if {$count != 4} {
  utl::error FLW 969 "guides laid for $count H-tree taps, expected 4"
}
utl::info FLW 970 "guides laid for $count H-tree taps"
