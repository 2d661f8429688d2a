# Bump feed points for the IR sign-off, as TOML lines of the [power] table

# VDD and VSS bumps alternate on a checkerboard whose squares are half of
# QUADRANT_BUMP_PITCH, so that each rail has a bump every pitch along rows
# and columns. Two square grids, the VSS one moved by half a pitch, give
# VDD three rows and VSS two on this die (VSS 5.02% against VDD's 2.98%,
# qt-11).
# A bump feeds every M9 strap of its net under its pad, at the pad's
# centre line and at both edges, because one point a bump reads about
# twice the drop of the real pad on the thin M9.
read_db $::env(QUADRANT_BUMPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {$::env(QUADRANT_BUMP_PITCH) * $dbu / 2.0}]
set pad [expr {$::env(QUADRANT_BUMP_PAD) * $dbu}]
set core [$block getCoreArea]

# M9 straps of each rail, as {x_min x_max y_min y_max}
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
    }
  }
  if {![llength [dict get $straps $name]]} {
    error "no M9 straps on $name"
  }
}

# Sites along one side of the core, centred, with every pad on the core.
# An even count gives both rails the same number of bumps in every row.
proc site_positions {low high pitch pad even} {
  set low [expr {$low + $pad / 2.0}]
  set high [expr {$high - $pad / 2.0}]
  set count [expr {int(floor(double($high - $low) / $pitch)) + 1}]
  if {$even && $count % 2} {
    incr count -1
  }
  set start [expr {($low + $high - ($count - 1) * $pitch) / 2.0}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$start + $index * $pitch}]
  }
  return $positions
}

set rows [site_positions [$core yMin] [$core yMax] $site $pad 0]
set columns [site_positions [$core xMin] [$core xMax] $site $pad 1]

# The checkerboard moves east by less than a strap pitch, so that its first
# column stands a quarter of the strap pitch east of a VDD strap. VSS straps
# lie midway between VDD's, so with squares a multiple of half the strap
# pitch every pad has two straps of its own net within a quarter and three
# quarters of the pitch of its centre.
set vdd_centres [lsort -integer -unique [lmap strap [dict get $straps VDD] {
  expr {([lindex $strap 0] + [lindex $strap 1]) / 2}
}]]
set strap_pitch [expr {[lindex $vdd_centres 1] - [lindex $vdd_centres 0]}]
set first [lindex $columns 0]
set target [expr {[lindex $vdd_centres 0] + $strap_pitch / 4.0}]
set shift [expr {fmod($target - $first + 1000.0 * $strap_pitch, $strap_pitch)}]
set die [$block getDieArea]
if {[lindex $columns end] + $shift > [$die xMax] - $pad / 2.0} {
  set shift [expr {$shift - $strap_pitch}]
}
set columns [lmap column $columns {expr {$column + $shift}}]

set points [dict create VDD {} VSS {}]
set counts [dict create VDD 0 VSS 0]
set row_index 0
foreach bump_y $rows {
  set column_index 0
  foreach bump_x $columns {
    set name [expr {($row_index + $column_index) % 2 ? "VSS" : "VDD"}]
    incr column_index
    set bump_points {}
    foreach strap [dict get $straps $name] {
      lassign $strap x_min x_max y_min y_max
      set x [expr {($x_min + $x_max) / 2.0}]
      if {abs($x - $bump_x) > $pad / 2.0} {
        continue
      }
      foreach offset [list [expr {-$pad / 2.0}] 0 [expr {$pad / 2.0}]] {
        set y [expr {$bump_y + $offset}]
        if {$y < $y_min || $y > $y_max} {
          continue
        }
        lappend bump_points [format {["M9", %.3f, %.3f]} [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
    if {[llength $bump_points]} {
      dict lappend points $name "  [join $bump_points {, }],"
      dict incr counts $name
    }
  }
  incr row_index
}

set out [open $::env(QUADRANT_BUMPS_TOML) w]
puts $out "# [dict get $counts VDD] VDD bumps, [dict get $counts VSS] VSS bumps in [llength $rows] rows,\
  each rail at a pitch of $::env(QUADRANT_BUMP_PITCH) um, pads of $::env(QUADRANT_BUMP_PAD) um"
foreach name {VDD VSS} {
  puts $out "sources.$name = \["
  puts $out [join [dict get $points $name] \n]
  puts $out "\]"
}
close $out
