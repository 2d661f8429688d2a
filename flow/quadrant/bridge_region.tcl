# Placement blockages: partitions closed, channels thinned out

# A fence (dbRegion with a group) does not work here. The global placer then
# sees only the fixed instances of the group, so it spreads the bridge logic
# over the ten macros inside the fence, and detailed placement gives up on
# it (DPL-0017). The top's cells are free instead, and blockages keep them out
# of the partitions and mostly out of the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(QUADRANT_ROW_HALO) * $dbu)}]
set core [$block getCoreArea]

set stops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ring_stop"} {
    lappend stops [list [[$inst getBBox] xMin] $inst]
  }
}
set stops [lmap entry [lsort -integer -index 0 $stops] { lindex $entry 1 }]
if {[llength $stops] != 4} {
  utl::error FLW 971 "bridge region: expected 4 ring_stop instances, found [llength $stops]"
}

# partitions and their row halo
foreach stop $stops {
  set box [$stop getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Channels get soft blockages that leave the global placer part of their
# sites, enough for the port buffers and repeaters. Detailed placement and
# the resizer ignore soft blockages.
set band_bottom [[[lindex $stops 0] getBBox] yMin]
set band_top [[[lindex $stops 0] getBBox] yMax]
set channels [list \
  [list [$core xMin] [$core yMin] [$core xMax] [expr {$band_bottom - $halo}]] \
  [list [$core xMin] [expr {$band_top + $halo}] [$core xMax] [$core yMax]]]
set left [$core xMin]
foreach stop $stops {
  set box [$stop getBBox]
  lappend channels [list $left [expr {$band_bottom - $halo}] [expr {[$box xMin] - $halo}] [expr {$band_top + $halo}]]
  set left [expr {[$box xMax] + $halo}]
}
lappend channels [list $left [expr {$band_bottom - $halo}] [$core xMax] [expr {$band_top + $halo}]]

# The channel between u_stop1 and u_stop2 is the bridge region itself.
set bridge [lindex $channels 4]
set channels [lreplace $channels 4 4]

foreach channel $channels {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
  $blockage setMaxDensity $::env(QUADRANT_CHANNEL_DENSITY)
}

lassign $bridge x_min y_min x_max y_max
utl::info FLW 972 "bridge region [expr {double($x_max - $x_min) / $dbu}] x [expr {double($band_top - $band_bottom) / $dbu}] um,\
 [llength $channels] channels open to [format %.0f $::env(QUADRANT_CHANNEL_DENSITY)]%"
