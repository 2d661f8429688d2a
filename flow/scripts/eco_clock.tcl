# Routed repair ECO: clock nets with a slow edge, and hold buffers that a
# late clock left on static inputs
#
# Sourced by eco_repair.tcl, with the routed wires' extracted parasitics
# loaded at both corners: the hold buffers go before the incremental global
# routing starts, the clock nets are split inside it. Each returns the
# instances that it added, moved or touched, which eco_repair.tcl then
# legalizes and whose nets it routes again.
#
# The tree builder can leave a clock net of the bridge's tree with its
# driver far from its loads, or one BUFx12 for loads spread over 50 um. A
# driver 24 um beside a 30 um column of nine leaf buffers gives them a
# 138.7 ps edge at SS. The leaf under the position_id registers then
# arrives 79 ps after the driver's input, which makes them the latest of the
# port registers, and their strap inputs take eight hold buffers that miss
# setup (-86.5 ps). Nine registers over 52.5 um on one net see 90.3 ps at
# TT, over the 60 ps limit (qt-16, sign-off of its first ECO round).

# A clock net driven by one buffer of the tree builder, with its loads
proc eco_clock_driver {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        return {}
    }
    set master [[[lindex $drivers 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
        return {}
    }
    return [list [lindex $drivers 0] $loads]
}

proc eco_pin_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Centre of a list of iterms, in database units
proc eco_centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $iterms]
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Each net of the tree builder (clknet_*) whose worst load sees an edge
# slower than limit_ps at either corner is split in two: its loads are cut at
# the median along the longer side of their box, a copy of the driver on the
# same input takes the far half, and each of the two buffers goes to the
# centre of its half. The split adds no stage, so the loads keep their
# depth in the tree and arrive earlier by the wire that was cut. Nets of the
# H-tree (clk_htree_*) are the flow's own and are not touched.
proc eco_clock_repair {limit_ps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set work {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]] || [$net isSpecial]} continue
        set found [eco_clock_driver $net]
        if {![llength $found]} continue
        lassign $found driver loads
        if {[llength $loads] < 2} continue
        set worst 0.0
        foreach iterm $loads {
            set slew [eco_pin_slew $iterm]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst > $limit_ps} {
            lappend work [list $worst $net]
        }
    }
    set touched {}
    set index 0
    foreach entry [lsort -real -decreasing -index 0 $work] {
        lassign $entry worst net
        lassign [eco_clock_driver $net] driver loads
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL"} continue
        # the longer side of the loads' box
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 0 : 1}]
        set keyed {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set half [expr {[llength $keyed] / 2}]
        set near [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 1 }]
        set far [lmap entry [lrange $keyed $half end] { lindex $entry 1 }]

        # the copy drives the far half on a net of its own
        while {[$block findInst eco_clock_$index] ne "NULL" || [$block findNet clk_eco_clock_$index] ne "NULL"} {
            incr index
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] eco_clock_$index]
        set output [odb::dbNet_create $block clk_eco_clock_$index]
        $output setSigType CLOCK
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $output
        lassign [eco_centre $far] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lassign [eco_centre $near] x y
        $buffer setLocation $x $y
        lappend touched $copy $buffer
        utl::info FLW 980 "eco_clock: [$net getName] ([format %.1f $worst] ps, [llength $loads] loads over\
 [format %.1f [expr {double($width) / $dbu}]] x [format %.1f [expr {double($height) / $dbu}]] um)\
 split with eco_clock_$index"
        incr index
    }
    utl::info FLW 981 "eco_clock: [llength $work] clock nets over $limit_ps ps split"
    return $touched
}

# Hold buffers in the fan-out of the given input ports, up to the first
# registers, are removed, so that hold repair sizes them again for the
# clock as it is now. Hold repair against a late register clock puts up to
# eight buffers on a strap path, which only cost setup once that clock is
# mended.
proc eco_remove_port_hold_buffers {patterns} {
    set block [ord::get_db_block]
    set queue {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend queue [$bterm getNet]
                break
            }
        }
    }
    set seen {}
    set hold {}
    set neighbours {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
                dict set hold [$inst getName] $inst
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    if {![dict size $hold]} {
        utl::info FLW 982 "eco_clock: no hold buffers behind [join $patterns {, }]"
        return {}
    }
    # Removed by hand, before the incremental global routing starts, because
    # rsz's remove_buffers inside it stops with GRT-0703 (qt-16, second ECO
    # round).
    # Each buffer's loads go over to its input net, and the buffer and its
    # output net go. The nets that stay are returned, so that they can be
    # marked for routing again once the incremental routing has started.
    set kept {}
    set neighbours {}
    dict for {name inst} $hold {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
            utl::warn FLW 984 "eco_clock: hold buffer $name left in place (an output port or an open pin)"
            continue
        }
        set loads [lmap iterm [$output getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        dict set kept [$input getName] $input
    }
    # nets can have merged into a kept net that was itself an output net
    set nets {}
    dict for {name net} $kept {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
            foreach iterm [$net getITerms] {
                dict set neighbours [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    utl::info FLW 983 "eco_clock: [dict size $hold] hold buffers behind [join $patterns {, }] removed"
    return [list [dict values $neighbours] $nets]
}

# The incremental global routing routes only the nets whose connections
# change while it runs: each given net has one load taken off and put back.
proc eco_mark_for_routing {nets} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
}
