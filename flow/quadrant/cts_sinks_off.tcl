# Partition and macro clock pins off the clock net before the tree is built

# The tree builder would treat the four partitions and the ten bridge macros
# as sinks of the bridge tree. Only the bridge's registers and clock gates
# stay on clk here. htree.tcl puts the partitions on the H-tree taps and the
# macros on the bridge tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::quadrant_partition_clocks {}
set ::quadrant_macro_clocks {}
set moved {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set entry [list [$inst getName] [[$iterm getMTerm] getName]]
  if {[$master getName] eq "ring_stop"} {
    lappend ::quadrant_partition_clocks $entry
  } else {
    lappend ::quadrant_macro_clocks $entry
  }
  lappend moved $iterm
}
foreach iterm $moved {
  $iterm disconnect
}

if {[llength $::quadrant_partition_clocks] != 4} {
  utl::error FLW 981 "cts: expected 4 partition clock pins on clk, found [llength $::quadrant_partition_clocks]"
}
if {[llength $::quadrant_macro_clocks] != 20} {
  utl::error FLW 982 "cts: expected 20 macro clock pins on clk, found [llength $::quadrant_macro_clocks]"
}
utl::info FLW 983 "cts: [llength $::quadrant_partition_clocks] partition and\
 [llength $::quadrant_macro_clocks] macro clock pins taken off clk"

source [file join [file dirname [info script]] gate_clone.tcl]
