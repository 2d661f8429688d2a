# Checks of a routing pass of eco_route_held.tcl, in a session of its own
#
# Reads ECO_ROUTE_HELD_INPUT. With ECO_ROUTE_HELD_REGIONS set, it only runs
# the router's checker on those regions, to give the markers that were
# there before the routing. Otherwise it checks the nets that the passes
# routed (ECO_ROUTE_HELD_NETS) for opens, runs the checker on the regions
# around them (written to ECO_ROUTE_HELD_REGIONS_OUT), fills, and writes
# ECO_ROUTE_HELD_CANDIDATE unless a net is unrouted or open. Markers go to
# ECO_ROUTE_HELD_MARKERS_OUT in the router's report form; eco_route_held.tcl
# compares them with those from before.

read_db $::env(ECO_ROUTE_HELD_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Router's checker on regions, one by one
proc check_regions {regions report} {
    global block
    set markers 0
    set channel [open $report w]
    set index 0
    foreach region $regions {
        set file [file rootname $report]_$index.rpt
        incr index
        drt::check_drc -box $region -output_file $file -marker_name "ECO routing check"
        incr markers [[$block findMarkerCategory "ECO routing check"] getMarkerCount]
        set region_channel [open $file]
        puts -nonewline $channel [read $region_channel]
        close $region_channel
        file delete $file
    }
    close $channel
    return $markers
}

if {[info exists ::env(ECO_ROUTE_HELD_REGIONS)] && $::env(ECO_ROUTE_HELD_REGIONS) ne ""} {
    set channel [open $::env(ECO_ROUTE_HELD_REGIONS)]
    set regions [read $channel]
    close $channel
    set markers [check_regions $regions $::env(ECO_ROUTE_HELD_MARKERS_OUT)]
    utl::info FLW 898 "eco_route_held: $markers markers in [llength $regions] regions before the routing"
    exit
}

set channel [open $::env(ECO_ROUTE_HELD_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failures "routed net $name is not in the database"
        continue
    }
    lappend nets $net
}

# Unrouted nets
if {![design_is_routed -verbose]} {
    lappend failures "the design has unrouted nets"
}

# Opens on the routed nets
# Each net's wire shapes, via layers and pin shapes are joined where they
# touch on a layer, and all of its pins must end up in one group. The
# boxes of the routed wires are kept for the marker check below.
proc find_group {name} {
    upvar parent parent
    while {[dict get $parent $name] ne $name} {
        set name [dict get $parent $name]
    }
    return $name
}

proc join_groups {a b} {
    upvar parent parent
    set a [find_group $a]
    set b [find_group $b]
    if {$a ne $b} {
        dict set parent $a $b
    }
}

set margin [expr {2 * $dbu}]
set regions {}
set via_boxes {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set opens {}
foreach net $nets {
    set parent {}
    set boxes {}
    set pins {}
    foreach iterm [$net getITerms] {
        set node [$iterm getName]
        dict set parent $node $node
        lappend pins $node
        foreach {layer rect} [concat {*}[$iterm getGeometries]] {
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
        }
    }
    foreach bterm [$net getBTerms] {
        set node [$bterm getName]
        dict set parent $node $node
        lappend pins $node
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength $pins] > 1} {
            lappend opens [$net getName]
        }
        continue
    }
    set index 0
    set extent {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set node shape$index
            incr index
            dict set parent $node $node
            if {$extent eq ""} {
                set extent [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lassign $extent x1 y1 x2 y2
                set extent [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
                    [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
            }
            if {![$shape isVia]} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_name [$via getName]
            if {![dict exists $via_boxes $via_name]} {
                set layers {}
                foreach box [$via getBoxes] {
                    lappend layers [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                dict set via_boxes $via_name $layers
            }
            lassign [$shape getViaXY] x y
            foreach box [dict get $via_boxes $via_name] {
                lassign $box layer x1 y1 x2 y2
                lappend boxes [list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}] $node]
            }
        }
    }
    # Boxes that touch on the same layer, swept along x
    set boxes [lsort -index 1 -integer $boxes]
    set active {}
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2 node
        set still {}
        foreach other $active {
            lassign $other other_layer other_x1 other_y1 other_x2 other_y2 other_node
            if {$other_x2 < $x1} continue
            lappend still $other
            if {$other_layer eq $layer && $other_y2 >= $y1 && $other_y1 <= $y2} {
                join_groups $node $other_node
            }
        }
        lappend still $box
        set active $still
    }
    set groups {}
    foreach pin $pins {
        dict set groups [find_group $pin] 1
    }
    if {[dict size $groups] > 1} {
        lappend opens [$net getName]
    }
    if {[llength $extent]} {
        lassign $extent x1 y1 x2 y2
        lappend regions [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
}
if {[llength $opens]} {
    lappend failures "[llength $opens] routed nets leave pins apart: [join [lrange $opens 0 19]]"
}
utl::info FLW 884 "eco_route_held: connectivity of [llength $nets] routed nets checked, [llength $opens] open"

# Markers around the routed nets
# The boxes of the routed wires, widened by the margin, are merged where
# they overlap.
set merged 1
while {$merged} {
    set merged 0
    set result {}
    foreach region $regions {
        lassign $region x1 y1 x2 y2
        set kept {}
        foreach other $result {
            lassign $other ox1 oy1 ox2 oy2
            if {$ox1 <= $x2 && $x1 <= $ox2 && $oy1 <= $y2 && $y1 <= $oy2} {
                set x1 [expr {min($x1, $ox1)}]
                set y1 [expr {min($y1, $oy1)}]
                set x2 [expr {max($x2, $ox2)}]
                set y2 [expr {max($y2, $oy2)}]
                set merged 1
            } else {
                lappend kept $other
            }
        }
        set result [concat $kept [list [list $x1 $y1 $x2 $y2]]]
    }
    set regions $result
}
# The checker's memory grows with the area it checks, past 11 GB for the
# whole partition, so no region is checked in one piece wider or taller
# than 40 um.
set size [expr {40 * $dbu}]
set pieces {}
foreach region $regions {
    lassign $region x1 y1 x2 y2
    for {set x $x1} {$x < $x2} {incr x $size} {
        for {set y $y1} {$y < $y2} {incr y $size} {
            lappend pieces [list $x $y [expr {min($x + $size, $x2)}] [expr {min($y + $size, $y2)}]]
        }
    }
}
set regions $pieces
set channel [open $::env(ECO_ROUTE_HELD_REGIONS_OUT) w]
puts $channel $regions
close $channel
set markers [check_regions $regions $::env(ECO_ROUTE_HELD_MARKERS_OUT)]
utl::info FLW 885 "eco_route_held: $markers markers in [llength $regions] regions around the routed nets"

if {[llength $failures]} {
    foreach failure $failures {
        utl::warn FLW 886 "eco_route_held: $failure"
    }
    utl::error FLW 887 "eco_route_held: [llength $failures] checks failed, nothing written"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_route_antennas.log
write_db $::env(ECO_ROUTE_HELD_CANDIDATE)
