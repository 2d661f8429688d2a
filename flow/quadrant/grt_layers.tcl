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
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_htree_tap_u_stop* [$net getName]]} {
    $net setSpecial
    lappend quadrant_tap_nets $net
  }
}
if {[llength $quadrant_tap_nets] != 4} {
  utl::error FLW 967 "expected 4 H-tree tap nets, found [llength $quadrant_tap_nets]"
}
