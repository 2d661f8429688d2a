# A buffer by each partition input whose transition breaks its budget
#
# The partition's Liberty views give each input the transition that the top
# guarantees there as its max_transition (the partition's port budget), and
# give each output the capacitance of its own net inside the partition. Some
# outputs carry 30 fF or more there (the westbound data flits leave the data
# lanes far from the west edge), so a neighbour's input that such an output
# drives across the 6.9 um channel sees up to 164 ps at SS against 60 (qt-14
# tree stage, placement estimate). Buffering the net from its driver can't
# help, because the output's own capacitance sets that slope (the flow's
# repair leaves all 138 such pins as they are). A buffer beside the
# input, just outside the partition, gives the input a sharp edge and leaves
# the output only the buffer's input to drive.
#
# Run with the constraints and the placement's parasitics in place. The
# limit is read from the partition's slow view, and the buffer goes in where
# the estimated slope exceeds it less the flow's SLEW_MARGIN.

proc quadrant_partition_pin_limit {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {direction : input;\s*max_transition : ([0-9.]+);} $text -> limit]} {
    utl::error FLW 938 "partition pin buffers: no input max_transition in $lib_file"
  }
  return $limit
}

proc quadrant_partition_pin_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [quadrant_partition_pin_limit $::env(QUADRANT_PARTITION_SLOW_LIB)]
  set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set cell $::env(QUADRANT_PARTITION_PIN_BUFFER)
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 937 "partition pin buffers: no cell $cell"
  }
  set gap [expr {$::env(QUADRANT_ROW_HALO) + 0.5}]
  set count 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ring_stop"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold} continue
      if {$slew > $worst} { set worst $slew }
      # just outside the nearest edge, level with the pin
      lassign [$iterm getAvgXY] found px py
      set px [expr {$px / double($dbu)}]
      set py [expr {$py / double($dbu)}]
      set edges [list [list [expr {$px - $x0}] [expr {$x0 - $gap - 0.5}] $py] \
                      [list [expr {$x1 - $px}] [expr {$x1 + $gap}] $py] \
                      [list [expr {$py - $y0}] $px [expr {$y0 - $gap - 0.3}]] \
                      [list [expr {$y1 - $py}] $px [expr {$y1 + $gap}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
      set tag [string map {/ _ [ _ ] _ . _} $name]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $bx $by] \
        -buffer_name pin_buffer_$tag -net_name pin_buffer_net_$tag
      incr count
    }
  }
  utl::info FLW 936 [format "partition pin buffers: %d inputs over %.1f ps (%.1f ps less %s%%), worst %.1f ps" \
    $count $threshold $limit $margin $worst]
}
