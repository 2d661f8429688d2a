# Quadrant ports

set block [ord::get_db_block]
set die [$block getDieArea]

# A pin of 0.3 um into the die, as wide as the layer's minimum width. The
# pins are written to the database directly, because place_pin takes minutes
# for the 7,800 ports.
proc make_pin {name layer_name x y} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]
  set depth [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  if {$x == [$die xMin]} {
    odb::dbBox_create $bpin $layer $x [expr {$y - $half}] [expr {$x + $depth}] [expr {$y + $half}]
  } elseif {$x == [$die xMax]} {
    odb::dbBox_create $bpin $layer [expr {$x - $depth}] [expr {$y - $half}] $x [expr {$y + $half}]
  } elseif {$y == [$die yMin]} {
    odb::dbBox_create $bpin $layer [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $depth}]
  } else {
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $depth}] [expr {$x + $half}] $y
  }
  $bpin setPlacementStatus FIRM
}

# The pin of a partition that a port's net reaches, as {layer x y} in dbu
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "ring_stop"} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set box [$iterm getBBox]
    return [list [[$shape getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Ring ports on the west and east edges, each at the height and on the layer
# of the partition pin it feeds, so the ring runs straight into u_stop0 and
# out of u_stop3. The partitions sit on the track grid, so these pins do too.
foreach side {west east} x [list [$die xMin] [$die xMax]] {
  foreach name [ports_matching ${side}_*] {
    set pin [partition_pin [$block findBTerm $name]]
    if {$pin eq {}} {
      utl::error FLW 951 "ring port $name reaches no partition pin"
    }
    lassign $pin layer pin_x pin_y
    make_pin $name $layer $x $pin_y
  }
}

# Tile ports on the north edge, each above the tile pin of its partition.
# The partition's M3 pins go up to M7 and its M5 pins stay on M5, each on
# the nearest track.
proc track_near {layer_name x} {
  if {![info exists ::port_tracks($layer_name)]} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set ::port_tracks($layer_name) [[[ord::get_db_block] findTrackGrid $layer] getGridX]
  }
  set tracks $::port_tracks($layer_name)
  set index [lsearch -bisect -integer $tracks $x]
  set below [lindex $tracks [expr {max($index, 0)}]]
  set above [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
  return [expr {$x - $below <= $above - $x ? $below : $above}]
}

foreach name [ports_matching tile*] {
  set pin [partition_pin [$block findBTerm $name]]
  if {$pin eq {}} {
    utl::error FLW 952 "tile port $name reaches no partition pin"
  }
  lassign $pin layer pin_x pin_y
  set layer [expr {$layer eq "M3" ? "M7" : "M5"}]
  make_pin $name $layer [track_near $layer $pin_x] [$die yMax]
}

# Ports spread along a horizontal edge around centre_x, in the order given,
# alternating between M5 and M7 at 192 nm on each layer.
proc spread_ports {names centre_x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round(0.096 * $dbu)}]
  set x [expr {$centre_x - $step * ([llength $names] / 2)}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    make_pin $name $layer [track_near $layer $x] $y
    set x [expr {$x + $step}]
    incr index
  }
}

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# bridge link at north centre
spread_ports [ports_matching bridge_*] $centre_x [$die yMax]

# Clock, reset, register, strap and scan ports at south centre. The clock
# takes the middle, where the clock tree starts.
set south {}
foreach pattern {reg_* strap_* rst_n scan_*} {
  lappend south {*}[ports_matching $pattern]
}
set half [expr {[llength $south] / 2}]
set south [concat [lrange $south 0 [expr {$half - 1}]] clk [lrange $south $half end]]
spread_ports $south $centre_x [$die yMin]

# every port placed
set loose {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  utl::error FLW 953 "[llength $loose] ports not placed: [lrange $loose 0 9]"
}
utl::info FLW 954 "[llength [$block getBTerms]] ports placed"
