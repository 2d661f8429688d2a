# Routed repair ECO: delay cells in front of the endpoints whose hold
# repair_timing leaves unmet
#
# Sourced by eco_repair.tcl after its repair_timing -hold, in the same
# session, with the routed wires' parasitics at both corners.
#
# repair_timing -hold buffers a net for all of its loads, so where one net
# feeds a short path that misses hold and a long one with little setup
# slack, it gives up (RSZ-0064). The strap inputs are such nets. The input
# buffer of strap_base[0] drives position_id[24] directly (45.7 ps short of
# hold at FF, 270 ps of setup at SS) and, through the adder of the stop
# numbers, position_id[19] (8.4 ps of setup at SS). The position_id
# registers sit on the register tree, which is deeper than the gated branch
# of the reference register, so their clock comes 54 ps after the reference
# at FF (qt-19 tree stage, runs/README.rst). Each endpoint left failing gets
# a delay cell of its own, on its pin alone, one cell a pass, while its
# setup slack keeps the given margin after the cell's slow-corner delay.

# Hold slack and setup slack of a pin, in ps (user time units)
proc eco_hold_pin_slack {pin kind} {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack]} {
        return ""
    }
    return $slack
}

# Adds up to max_per_pin cells of the given master in front of each data pin
# of a register whose hold slack is under hold_margin ps, as long as its
# setup slack stays above setup_keep ps once the cell's setup_cost ps (its
# delay at SS with the derate) is taken off; at most limit pins a pass, the
# worst first. Returns the new instances.
proc eco_hold_pin_buffers {cell hold_margin setup_keep setup_cost max_per_pin limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 990 "eco_hold_pins: no master $cell"
    }
    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }
    set count {}
    for {set pass 1} {$pass <= $max_per_pin} {incr pass} {
        set work {}
        set skipped 0
        # Register data pins, not paths: reading find_timing_paths' hold
        # path ends crashed this build (signal 11 in Path::vertex).
        foreach pin [all_registers -data_pins] {
            set hold [eco_hold_pin_slack $pin min]
            if {$hold eq "" || $hold >= $hold_margin} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set endpoint_master [[$iterm getInst] getMaster]
            if {[$endpoint_master isBlock] || ![$endpoint_master isSequential]} continue
            set setup [eco_hold_pin_slack $pin max]
            if {$setup eq "" || $setup - $setup_cost < $setup_keep} {
                incr skipped
                continue
            }
            lappend work [list $hold $pin]
        }
        set work [lsort -real -index 0 $work]
        if {[llength $work] > $limit} {
            utl::warn FLW 994 "eco_hold_pins: pass $pass, [llength $work] endpoints under hold, the worst $limit mended"
            set work [lrange $work 0 [expr {$limit - 1}]]
        }
        if {![llength $work]} {
            utl::info FLW 991 "eco_hold_pins: pass $pass, no endpoint to mend ($skipped under hold without setup to spare)"
            break
        }
        utl::info FLW 995 "eco_hold_pins: pass $pass, [llength $work] endpoints mended, $skipped under hold without setup to spare"
        set dbu [$block getDbUnitsPerMicron]
        foreach entry $work {
            lassign $entry hold pin
            set name [get_full_name $pin]
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] ok x y
            # Without names of its own, insert_buffer crashes in this build
            # (signal 11 in dbBlock::makeNewInstName).
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold_pin -net_name eco_hold_pin_net
            dict incr count $name
            utl::info FLW 992 "eco_hold_pins: pass $pass, $cell on $name (hold [format %.1f $hold] ps)"
        }
    }
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            lappend added $inst
        }
    }
    utl::info FLW 993 "eco_hold_pins: [llength $added] cells on [dict size $count] endpoints"
    return $added
}
