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
# The clock range lets a leg drop to M4 among the channel's signal wires,
# where the two halves route differently (west legs 6 ps a segment slower
# and the partition taps 23.4 ps apart, against 1 ps estimated, qt-8). The
# legs therefore also skip the global router and get M6 guides along the
# channel from tap_guides.tcl.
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
# More of M2 and M3 is held back from the global router, so that it lifts
# the wires to M4 and up and leaves the lower layers to the pins. Guides
# that fill M2 and M3 where the cells' pins need those tracks make the
# detailed router tear up and retry there. At the platform's 0.25 on every
# layer the global route has no overflow, yet the first detailed iteration
# leaves 32,000 to 33,000 markers, mostly end-of-line, short and spacing on
# M2 and M3 in the densest rows of the bridge region (qt-11 and qt-12), and
# routing takes 2 h 35 min (qt-11).
set_global_routing_layer_adjustment M2 $::env(QUADRANT_GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(QUADRANT_GRT_ADJUST_M3)
utl::info FLW 965 "global routing: M2 adjustment $::env(QUADRANT_GRT_ADJUST_M2), M3 $::env(QUADRANT_GRT_ADJUST_M3), the rest at the floorplan's"
