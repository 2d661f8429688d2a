# Bridge region: a fence for the top's own cells between u_stop1 and u_stop2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(QUADRANT_ROW_HALO) * $dbu)}]

set stop1 [$block findInst u_stop1]
set stop2 [$block findInst u_stop2]
if {$stop1 eq "NULL" || $stop2 eq "NULL"} {
  utl::error FLW 971 "bridge region: u_stop1 or u_stop2 is missing"
}
set left [expr {[[$stop1 getBBox] xMax] + $halo}]
set right [expr {[[$stop2 getBBox] xMin] - $halo}]
set bottom [[$stop1 getBBox] yMin]
set top [[$stop1 getBBox] yMax]

set region [odb::dbRegion_create $block bridge_region]
odb::dbBox_create $region $left $bottom $right $top

# Every cell of the synthesized netlist goes into the region. Port buffers,
# repeaters and the clock tree come later and join no group, so they are
# free to use the channels.
set group [odb::dbGroup_create $region bridge_logic]
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  $group addInst $inst
  incr members
}
utl::info FLW 972 "bridge region [expr {double($right - $left) / $dbu}] x [expr {double($top - $bottom) / $dbu}] um, $members cells"
