# ring_stop pins, placed after the power grid so that they keep clear of its straps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set corner [expr {5 * $dbu}]
set clearance [expr {round(0.1 * $dbu)}]

# Supply straps by layer, as {low high} spans across their direction
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
                dict lappend straps $layer [list [$box yMin] [$box yMax]]
            } else {
                dict lappend straps $layer [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Every other track of a layer between low and high, clear of its straps
proc pin_slots {layer low high} {
    upvar 1 block block tech tech straps straps clearance clearance
    set layer_object [$tech findLayer $layer]
    set grid [$block findTrackGrid $layer_object]
    set half [expr {[$layer_object getWidth] / 2 + [$layer_object getSpacing] + $clearance}]
    if {[$layer_object getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set blocked [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
    set slots {}
    set index 0
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        if {[incr index] % 2} continue
        set free 1
        foreach span $blocked {
            if {$track + $half > [lindex $span 0] && $track - $half < [lindex $span 1]} { set free 0; break }
        }
        if {$free} { lappend slots [list $track $layer] }
    }
    return $slots
}

# Spread count pins over the slots, in slot order
proc spread {slots count} {
    set total [llength $slots]
    if {$total < $count} { utl::error FLW 921 "pins: $count pins for $total slots" }
    set chosen {}
    for {set i 0} {$i < $count} {incr i} {
        lappend chosen [lindex $slots [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $chosen
}

proc slot_order {a b} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : [lindex $a 0] > [lindex $b 0] ? 1 : 0}]
}

proc pin_size {layer along} {
    upvar 1 tech tech dbu dbu
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    return [expr {$along ? [list 0.192 $width] : [list $width 0.192]}]
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}

# Ring edges
# A lane signal sits at the same height on both edges, so that abutted stops
# line up pin for pin through the channel between them.
set west [lsort -dictionary [lmap name [lsearch -all -inline $ports west_*] {string range $name 5 end}]]
set east [lsort -dictionary [lmap name [lsearch -all -inline $ports east_*] {string range $name 5 end}]]
if {$west ne $east} { utl::error FLW 922 "pins: west and east edges carry different lane signals" }

set macro_top $die_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}] }
}
set ring_slots [concat \
    [pin_slots M4 [expr {$macro_top + $dbu}] [expr {$die_top - $corner}]] \
    [pin_slots M6 [expr {$die_bottom + $corner}] [expr {$die_top - $corner}]]]
set ring_slots [spread [lsort -decreasing -command slot_order $ring_slots] [llength $west]]
foreach signal $west slot $ring_slots {
    lassign $slot y layer
    set y [expr {double($y) / $dbu}]
    place_pin -pin_name west_$signal -layer $layer -location [list [expr {double($die_left) / $dbu}] $y] \
        -pin_size [pin_size $layer 1] -force_to_die_boundary
    place_pin -pin_name east_$signal -layer $layer -location [list [expr {double($die_right) / $dbu}] $y] \
        -pin_size [pin_size $layer 1] -force_to_die_boundary
}

# Tile port along the north edge
set tile [lsort -dictionary [lsearch -all -inline $ports tile_*]]
set tile_slots [concat \
    [pin_slots M3 [expr {$die_left + $corner}] [expr {$die_right - $corner}]] \
    [pin_slots M5 [expr {$die_left + $corner}] [expr {$die_right - $corner}]]]
set tile_slots [spread [lsort -command slot_order $tile_slots] [llength $tile]]
foreach name $tile slot $tile_slots {
    lassign $slot x layer
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($die_top) / $dbu}]] \
        -pin_size [pin_size $layer 0] -force_to_die_boundary
}

# Register port, stop number, reset and scan at the middle of the south edge
set control [lsort -dictionary [concat \
    [lsearch -all -inline $ports reg_*] [lsearch -all -inline $ports stop_id*] \
    [lsearch -all -inline $ports rst_n] [lsearch -all -inline $ports scan_*]]]
set middle [expr {($die_left + $die_right) / 2}]
set control_slots [lsort -command slot_order [pin_slots M5 [expr {$middle - 15 * $dbu}] [expr {$middle + 15 * $dbu}]]]
set control_slots [spread $control_slots [llength $control]]
foreach name $control slot $control_slots {
    lassign $slot x layer
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($die_bottom) / $dbu}]] \
        -pin_size [pin_size $layer 0] -force_to_die_boundary
}

# Clock at the centre of the partition on M6, where the top's tree lands on it
set center_y [expr {($die_bottom + $die_top) / 2}]
set clock_slot [lindex [lsort -command slot_order [lmap slot [pin_slots M6 [expr {$center_y - 3 * $dbu}] [expr {$center_y + 3 * $dbu}]] {
    list [expr {abs([lindex $slot 0] - $center_y)}] [lindex $slot 0]
}]] 0 1]
place_pin -pin_name clk -layer M6 -location [list [expr {double($middle) / $dbu}] [expr {double($clock_slot) / $dbu}]] \
    -pin_size {0.768 0.032}

set placed [llength [concat $west $east $tile $control clk]]
if {$placed != [llength $ports]} {
    utl::error FLW 923 "pins: placed $placed of [llength $ports] ports"
}
utl::info FLW 924 "pins: [llength $west] per ring edge, [llength $tile] north, [llength $control] south, clk at the centre"
