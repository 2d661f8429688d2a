# Ejection buffer macros of ring_stop in one row along the south edge

# Facing pairs share a pin channel: the west macro of a pair is mirrored (MY) so
# that its pins on the LEF's left edge face the R0 macro's pins across the channel.
set block [ord::get_db_block]
set eastbound {}
set westbound {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {g_direction\\?\[0\\?\]} [$inst getName]]} {
        lappend eastbound $inst
    } else {
        lappend westbound $inst
    }
}
if {[llength $eastbound] != 5 || [llength $westbound] != 5} {
    utl::error FLW 911 "macros: expected 5 eastbound and 5 westbound macros, found [llength $eastbound] and [llength $westbound]"
}

# Eastbound group under the west half
set row {}
foreach group [list $eastbound $westbound] {
    foreach name [lsort -dictionary [lmap inst $group {$inst getName}]] { lappend row [$block findInst $name] }
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set macro_width [expr {double([[[lindex $row 0] getMaster] getWidth]) / $dbu}]

# All spare width goes to the five pin channels
set channel [expr {floor(($core_width - 10 * $macro_width) / 5 / 0.054) * 0.054}]
if {$channel < 7.0} {
    utl::error FLW 912 [format "macros: pin channels of %.2f um, below 7 um" $channel]
}
utl::info FLW 913 [format "macros: pin channels %.2f um wide" $channel]

set x $core_left
foreach {west east} $row {
    place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$east getName] -location [list $x $core_bottom] -orientation R0
    set x [expr {$x + $macro_width}]
}
foreach inst $row { $inst setPlacementStatus LOCKED }
