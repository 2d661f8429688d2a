# Quadrant global routing layers

# The floorplan stored the layer ranges already. They are set again so that
# a database placed with another clock range routes the same way.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# H-tree taps
# Over a partition M7 lies between the partition's M6 blockage and M8, which
# is above the routing range, and the global router blocks such a layer
# over a block. The taps' last legs need exactly that M7 column to reach the
# partitions' clock pins, so the router skips the four tap nets here and
# tap_guides.tcl gives them their guides afterwards.
set quadrant_tap_nets {}
set quadrant_leg_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_htree_tap_u_stop* [$net getName]]} {
    $net setSpecial
    lappend quadrant_tap_nets $net
  }
}
if {[llength $quadrant_tap_nets] != 4} {
  utl::error FLW 967 "expected 4 H-tree tap nets, found [llength $quadrant_tap_nets]"
}

# H-tree horizontal legs
# The clock range lets a leg drop to M4, and in qt-8 every leg did, among
# the channel's signal wires: the west legs came out 6 ps a segment slower
# than the east ones, and the partition taps spread 23.4 ps where the
# estimates had them within 1 ps. The legs also skip the global router and
# get M6 guides along the channel from tap_guides.tcl.
# A bridge branch laid on the leg (QUADRANT_BRIDGE_BRANCH leg) is a leg too.
set ::quadrant_leg_pattern {^clk_htree_(west|east)_([0-9]+|branch)$}
if {$::env(QUADRANT_BRIDGE_BRANCH) eq "leg"} {
  set ::quadrant_leg_pattern {^clk_htree_(west|east|bridge)_([0-9]+|branch)$}
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp $::quadrant_leg_pattern [$net getName]]} {
    $net setSpecial
    lappend quadrant_leg_nets $net
  }
}
if {[llength $quadrant_leg_nets] < 2 || [llength $quadrant_leg_nets] % 2} {
  utl::error FLW 966 "expected the H-tree's legs in pairs, found [llength $quadrant_leg_nets]"
}

# Pin-access layers
# qt-11 and qt-12 routed globally with no overflow at the platform's 0.25 on
# every layer, yet the detailed router's first iteration left 32,000 to
# 33,000 markers, most of them end-of-line, short and spacing markers on M2
# and M3 in the densest rows of the bridge region, and needed 34 minutes for
# it and 2 h 35 min in all (qt-11). Guides that fill M2 and M3 where the
# cells' pins need those tracks for access make the router tear up and
# retry there. More of M2 and M3 is held back from the global router, so
# that it lifts the wires to M4 and up and leaves the lower layers to the
# pins.
set_global_routing_layer_adjustment M2 $::env(QUADRANT_GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(QUADRANT_GRT_ADJUST_M3)
utl::info FLW 965 "global routing: M2 adjustment $::env(QUADRANT_GRT_ADJUST_M2), M3 $::env(QUADRANT_GRT_ADJUST_M3), the rest at the floorplan's"
