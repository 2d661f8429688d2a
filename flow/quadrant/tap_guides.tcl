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

# Horizontal legs
# The pins of a leg (a trunk driver, repeater or branch buffer and the
# buffers it drives) sit in the south channel, most of them in one gcell
# row, though legalisation may have moved a buffer a row or two. Each pin
# gets a via stack to M5, an M5 run up or down its column to the leg's row
# where it lies off it, and one M6 run joins them along that row, so that
# both halves route alike on the layer the tree was planned on.
set stack {M1 M2 M3 M4 M5 M6 M7}
if {![info exists ::quadrant_leg_pattern]} {
  utl::error FLW 975 "tap guides: the leg nets are named in grt_layers.tcl, which has not run"
}
set legs 0
foreach net [$block getNets] {
  if {![regexp $::quadrant_leg_pattern [$net getName]]} {
    continue
  }
  $net clearSpecial
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set pins {}
  set rows {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox]] x y
    set pin [list [gcell_index $grid_x $x] [gcell_index $grid_y $y]]
    lappend pins $pin
    lappend rows [lindex $pin 1]
  }
  if {[llength $pins] < 2} {
    utl::error FLW 972 "[$net getName] has [llength $pins] pins"
  }
  # the row that most pins lie in
  set row [lindex $rows 0]
  set most 0
  foreach candidate [lsort -unique $rows] {
    set count [llength [lsearch -all $rows $candidate]]
    if {$count > $most} {
      set most $count
      set row $candidate
    }
  }
  if {[tcl::mathfunc::max {*}[lmap r $rows {expr {abs($r - $row)}}]] > 3} {
    utl::error FLW 971 "[$net getName] has pins more than 3 gcell rows from its leg's row $row"
  }
  set columns {}
  foreach pin [lsort -unique $pins] {
    lassign $pin column pin_row
    lappend columns $column
    set span [gcell_span $grid_x $column $column]
    set own_row [gcell_span $grid_y $pin_row $pin_row]
    for {set level 0} {$level < 4} {incr level} {
      add_guide $net [lindex $stack $level] [lindex $stack [expr {$level + 1}]] $span $own_row [expr {$level == 0}]
    }
    add_guide $net M5 M6 $span [gcell_span $grid_y $pin_row $row] 0
  }
  set columns [lsort -integer $columns]
  add_guide $net M6 M6 [gcell_span $grid_x [lindex $columns 0] [lindex $columns end]] [gcell_span $grid_y $row $row] 0
  incr legs
}
if {$legs < 2 || $legs % 2} {
  utl::error FLW 973 "guides laid for $legs H-tree legs, expected them in pairs"
}
utl::info FLW 974 "guides laid for $legs H-tree legs on M6"
