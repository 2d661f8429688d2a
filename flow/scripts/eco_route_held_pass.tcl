# One routing pass of eco_route_held.tcl, in a session of its own
#
# Routes the nets without wires while every other net is held as special
# wiring that the router can't move, then takes the nets at the remaining
# markers off for the next pass. The database is read from
# ECO_ROUTE_HELD_INPUT and written to ECO_ROUTE_HELD_OUTPUT with no net
# special; ECO_ROUTE_HELD_SUMMARY gets the pass's figures. Markers that the
# check of the previous pass found (ECO_ROUTE_HELD_MARKERS, when set) take
# their nets off before the routing.

source [file join [file dirname [info script]] eco_route_held_procs.tcl]
read_db $::env(ECO_ROUTE_HELD_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# Nets at markers
# A net is taken off when the report names it at a marker or one of its
# shapes lies within twice the layer's width of the marker, the reach at
# which the router itself rips nets up around a marker. It loses its
# wires and keeps its guides, so the pass routes it again. Returns the
# names of the nets taken off and the count of markers that touch no net
# that can be routed.
proc release_nets {markers} {
    global block tech path_iterator path path_shape
    set areas {}
    foreach marker $markers {
        lassign $marker type layer_name x1 y1 x2 y2 nets
        set layer [$tech findLayer $layer_name]
        set reach [expr {$layer eq "NULL" ? 0 : 2 * [$layer getWidth]}]
        set found {}
        foreach name $nets {
            dict set found $name 1
        }
        lappend areas [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}] $found]
    }
    if {[llength $areas] == 0} {
        return {{} 0}
    }
    set all_x1 [tcl::mathfunc::min {*}[lmap area $areas {lindex $area 0}]]
    set all_y1 [tcl::mathfunc::min {*}[lmap area $areas {lindex $area 1}]]
    set all_x2 [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 2}]]
    set all_y2 [tcl::mathfunc::max {*}[lmap area $areas {lindex $area 3}]]
    set routable {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set routable [$net getName] $net
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set sx1 [$shape xMin]
                set sy1 [$shape yMin]
                set sx2 [$shape xMax]
                set sy2 [$shape yMax]
                if {$sx2 < $all_x1 || $sx1 > $all_x2 || $sy2 < $all_y1 || $sy1 > $all_y2} continue
                set index 0
                foreach area $areas {
                    lassign $area x1 y1 x2 y2 found
                    if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
                        dict set found [$net getName] 1
                        lset areas $index 4 $found
                    }
                    incr index
                }
            }
        }
    }
    set released {}
    set stuck 0
    foreach area $areas {
        set taken 0
        foreach name [dict keys [lindex $area 4]] {
            if {[dict exists $routable $name]} {
                dict set released $name 1
                incr taken
            }
        }
        if {$taken == 0} {
            incr stuck
        }
    }
    foreach name [dict keys $released] {
        set wire [[dict get $routable $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list [lsort [dict keys $released]] $stuck]
}

# A net's wires encoded again with the given wire type, FIXED or ROUTED.
# Handles the paths, points, vias and patches that the router writes;
# returns 0, leaving the wires as they are, for anything else.
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
proc encode_wires {net type} {
    global decoder encoder
    set wire [$net getWire]
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $::odb::dbWireDecoder_PATH {
                set rule NULL
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                }
                lappend items [list path [$decoder getLayer] $rule]
            } \
            $::odb::dbWireDecoder_POINT {
                lappend items [list point {*}[$decoder getPoint]]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lappend items [list point {*}[$decoder getPoint_ext]]
            } \
            $::odb::dbWireDecoder_VIA {
                lappend items [list via [$decoder getVia]]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend items [list tech_via [$decoder getTechVia]]
            } \
            $::odb::dbWireDecoder_RECT {
                # getRect has no Tcl form: the four offsets follow the
                # opcode in the wire's data
                set id [$decoder getJunctionId]
                lappend items [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
            } \
            default {
                return 0
            }
    }
    odb::dbWire_destroy $wire
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        set values [lrange $item 1 end]
        switch [lindex $item 0] {
            path {
                lassign $values layer rule
                if {$rule eq "NULL"} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $rule
                }
            }
            point { $encoder addPoint {*}$values }
            via { $encoder addVia {*}$values }
            tech_via { $encoder addTechVia {*}$values }
            rect { $encoder addRect {*}$values }
        }
    }
    $encoder end
    return 1
}

set released_before {}
if {[info exists ::env(ECO_ROUTE_HELD_MARKERS)] && $::env(ECO_ROUTE_HELD_MARKERS) ne ""} {
    lassign [release_nets [eco_route_held_read_markers $::env(ECO_ROUTE_HELD_MARKERS) $dbu]] released_before stuck
    utl::info FLW 897 "eco_route_held: [llength $released_before] nets taken off at the markers of the last check: [join $released_before]"
    if {$stuck} {
        utl::warn FLW 882 "eco_route_held: $stuck markers touch no net that can be routed again"
    }
}

# Nets to route
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $net
    }
}

# Nets to hold
# Every net that keeps its wires is held as special wiring, which the
# router neither moves nor writes back.
#
# A held net none of whose shapes comes within a micron of the guides of a
# net to route is left out of the router's view altogether, which spares
# the router its shapes. The check that follows the pass reads every wire
# again. On the partition's first ECO round (819 nets to route) the router
# held 7.7 GB at a quarter of its first iteration with no held net in
# view, 10.6 GB at 40% with all of them, and 12.0 GB at 70% with the
# 6,109 of 35,966 that lie away from the guides left out.
#
# With ECO_ROUTE_HELD_FIXED_ZONE=1, a net with wires inside the guides of a
# net to route, on the guide's layer or the next one up or down, is held
# instead as a regular net with fixed wires: the router does not see some
# of its own corner spacing violations against special wiring (gcd ECO:
# corner spacing on M2 between a new via and a held via, found only by the
# check that follows the pass), but it sees them against fixed wires. On
# the partition that zone held 24,439 of 35,966 nets and took the router
# past 14 GB within its first iteration, so eco_route_held.tcl sets it only
# for the passes after the first, which route few nets.
set tile [expr {$dbu / 2}]
set zone [expr {[info exists ::env(ECO_ROUTE_HELD_FIXED_ZONE)] && $::env(ECO_ROUTE_HELD_FIXED_ZONE) eq "1"}]
set covered {}
set view {}
foreach net $routed {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set level [[$guide getLayer] getRoutingLevel]
        for {set i [expr {[$box xMin] / $tile - 2}]} {$i <= [$box xMax] / $tile + 2} {incr i} {
            for {set j [expr {[$box yMin] / $tile - 2}]} {$j <= [$box yMax] / $tile + 2} {incr j} {
                dict set view $i,$j 1
            }
        }
        if {!$zone} continue
        for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
            for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
                foreach near_level [list [expr {$level - 1}] $level [expr {$level + 1}]] {
                    dict set covered $near_level,$i,$j 1
                }
            }
        }
    }
}
set held {}
set near {}
set out {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set inside 0
    set seen 0
    $path_iterator begin [$net getWire]
    while {!($inside || ($seen && !$zone)) && [$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
            } else {
                set levels [list [[$shape getTechLayer] getRoutingLevel]]
            }
            for {set i [expr {[$shape xMin] / $tile}]} {$i <= [$shape xMax] / $tile} {incr i} {
                for {set j [expr {[$shape yMin] / $tile}]} {$j <= [$shape yMax] / $tile} {incr j} {
                    if {[dict exists $view $i,$j]} {
                        set seen 1
                    }
                    foreach level [expr {$zone ? $levels : {}}] {
                        if {[dict exists $covered $level,$i,$j]} {
                            set inside 1
                        }
                    }
                }
            }
        }
    }
    if {$inside && [encode_wires $net FIXED]} {
        lappend near $net
    } else {
        lappend held $net
        if {!$seen} {
            dict set out [$net getName] 1
        }
    }
}

# Held nets as special wiring
# The router reads only the special wiring of a special net, so each held
# net gets a copy of its wires as special boxes. The router also destroys
# the wires of every net when it writes its result, so the held nets' own
# wires are detached until it is done; they are what the result keeps.
# Their guides are set aside too, since the router stops on a special
# net's guides (DRT-0218), and so are their pins' preferred access points,
# which pin access does not renew for a special net and which then point
# at access points that it has replaced (signal 11 in
# dbITerm::setAccessPoint as the router writes its result).
set shapes 0
set wires {}
set guides {}
foreach net $held {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {![dict exists $out [$net getName]] && [$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    $wire detach
    dict set wires [$net getName] $wire

    set saved {}
    foreach guide [$net getGuides] {
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set guides [$net getName] $saved
    $net clearGuides
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
    $net setSpecial
}
utl::info FLW 880 "eco_route_held: [llength $routed] nets to route, [llength $near] held as fixed wiring beside them,\
    [expr {[llength $held] - [dict size $out]}] as special wiring ($shapes shapes), [dict size $out] out of view,\
    in [expr {[clock seconds] - $start}] s"

detailed_route {*}$::env(ECO_ROUTE_HELD_ARGS) -output_drc $::env(ECO_ROUTE_HELD_DRC)
set markers [detailed_route_num_drvs]

# Held nets back to regular wiring, with their wires and guides
foreach net $near {
    encode_wires $net ROUTED
}
foreach net $held {
    set name [$net getName]
    $net destroySWires
    $net clearSpecial
    [dict get $wires $name] attach $net
    foreach saved [lreverse [dict get $guides $name]] {
        lassign $saved layer via_layer box congested connected jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
    }
}

set released {}
set stuck 0
if {$markers > 0} {
    lassign [release_nets [eco_route_held_read_markers $::env(ECO_ROUTE_HELD_DRC) $dbu]] released stuck
    utl::info FLW 881 "eco_route_held: $markers markers left, [llength $released] nets taken off for the next pass: [join $released]"
    if {$stuck} {
        utl::warn FLW 882 "eco_route_held: $stuck markers touch no net that can be routed again"
    }
}

write_db $::env(ECO_ROUTE_HELD_OUTPUT)
set channel [open $::env(ECO_ROUTE_HELD_SUMMARY) w]
puts $channel [list routed [llength $routed] routed_nets [lsort [lmap net $routed {$net getName}]] near [llength $near] out [dict size $out] \
    near_nets [lsort [lmap net $near {$net getName}]] held [llength $held] \
    shapes $shapes markers $markers released [llength $released] released_nets $released stuck $stuck \
    seconds [expr {[clock seconds] - $start}]]
close $channel
