# Stitch the scan flops into chains by location, each ending in a lockup latch

# The flops are ordered along a serpentine of horizontal bands from the south
# edge up, and the order is cut into equal chains. SDFH has QN only, so every
# stage inverts the shifted data.
set chains 8
set band [expr {2.7 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 931 "scan stitch: no port $name" }
    return $bterm
}

# Remove what drove a port before it was taken over: buffers and ties left without loads
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "NULL"} return
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|TIE|INV)} $master]} return
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Serpentine order of the placed scan flops, kept together by clock net
# A shift path between flops on different clock gates crosses two branches of
# the tree, whose skew then needs hold buffers (run rs-9: 4,135 of 5,327 hold
# buffers drove scan inputs). The flops of each clock net (the root clock or a
# gate's output) are therefore chained together in serpentine order, and the
# groups follow each other by the median serpentine position of their flops.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    set clock_net [[$inst findITerm CLK] getNet]
    set group [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    lappend flops [list $row $key [$inst getName] $inst $group]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set rank 0
foreach flop $flops {
    lappend members([lindex $flop 4]) $rank
    incr rank
}
foreach group [array names members] {
    set ranks $members($group)
    set median($group) [lindex $ranks [expr {[llength $ranks] / 2}]]
}
set ordered {}
set rank 0
foreach flop $flops {
    lappend ordered [list $median([lindex $flop 4]) $rank {*}[lrange $flop 2 4]]
    incr rank
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
utl::info FLW 934 "scan stitch: [llength [array names members]] clock nets"
set count [llength $flops]
if {$count < $chains} { utl::error FLW 932 "scan stitch: only $count scan flops" }

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]

    # Head on scan_in, through the port's buffer
    # The chain starts behind the buffer that the flow put on the port, or
    # behind one of its own, placed at the port, where the port had none:
    # rs-14's scan_in[2] and scan_in[3] met their first flops' SI pins with
    # no buffer between, against the sign-off's port-buffer rule.
    set scan_in [port $block "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} { $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"] }
    set shift_net ""
    foreach iterm [[$scan_in getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "scan_in_chain_$chain"] }
            set shift_net [$output getNet]
            break
        }
    }
    if {$shift_net eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect [$scan_in getNet]
        set shift_net [odb::dbNet_create $block "scan_in_chain_$chain"]
        [$buffer findITerm Y] connect $shift_net
        set core [$block getCoreArea]
        set pin [$scan_in getBBox]
        set bx [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        set by [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
    }

    # Flop to flop through QN
    for {set i $first} {$i <= $last} {incr i} {
        set flop [lindex $flops $i 3]
        [$flop findITerm SI] connect $shift_net
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        }
        set shift_net [$output getNet]
    }

    # Lockup latch on the last flop's clock, placed beside it
    set tail [lindex $flops $last 3]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $shift_net
    [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
    lassign [$tail getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED

    # Tail on scan_out, which the RTL ties low until now
    # The port's buffer from the floorplan goes with the tie, so the latch
    # drives the port through a buffer of its own, placed at the port, as
    # the sign-off's port-buffer rule asks (rs-12 had none).
    set scan_out [port $block "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} { $scan_out disconnect }
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $scan_out connect $out_net
    set latch_net [odb::dbNet_create $block "scan_lockup_q_$chain"]
    [$latch findITerm Q] connect $latch_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $latch_net
    [$buffer findITerm Y] connect $out_net
    set core [$block getCoreArea]
    set pin [$scan_out getBBox]
    set bx [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set by [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    if {$old_net ne "NULL"} { remove_dead_drivers $old_net }

    utl::info FLW 933 "scan stitch: chain $chain has [expr {$last - $first + 1}] flops"
}
