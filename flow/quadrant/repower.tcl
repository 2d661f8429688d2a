# Power grid laid again on a later database
#
# Removes the supply nets' special wiring and pins and runs pdn.tcl again,
# for a database whose placement and clock tree are kept while only the grid
# changes, such as the M7 risers. The supply rails under the cells are laid
# again with the rest, so the cells' placement is untouched.
#   QUADRANT_REPOWER_IN   database to read
#   QUADRANT_REPOWER_OUT  database to write

foreach name {QUADRANT_REPOWER_IN QUADRANT_REPOWER_OUT} {
  if {![info exists ::env($name)]} {
    error "repower: $name is not set"
  }
}
read_db $::env(QUADRANT_REPOWER_IN)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "repower: no net $name"
  }
  set wires 0
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr wires
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      incr pins
    }
  }
  utl::info FLW 966 "repower: $wires special wires and $pins pins of $name removed"
}
source [file join [file dirname [info script]] pdn.tcl]
pdngen
check_placement
write_db $::env(QUADRANT_REPOWER_OUT)
