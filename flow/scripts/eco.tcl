# Timing ECO on a routed database: threshold-voltage swaps

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Macro clock nets named like their buffers
# Databases built before the tree script named them apart lose these nets'
# inner parasitic nodes in OpenSTA (STA-1652).
set renames {}
foreach net [$block getNets] {
    if {[regexp {^ring_stop_macro_(trunk|clock_([0-9]+))$} [$net getName] -> kind index]} {
        lappend renames $net [expr {$kind eq "trunk" ? "clk_macro_trunk" : "clk_macro_$index"}]
    }
}
foreach {net name} $renames {
    $net rename $name
}

# Extracted parasitics at both corners
# The routed wires are extracted once and read into each corner, so that the
# fast corner's hold is judged on the same parasitics as the slow one's.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

proc figures {label} {
    puts "$label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
figures "before the ECO"

# The three flavours of a cell share their layout, apart from the implant,
# so a swap between them leaves every wire in place and needs no routing.
proc flavour {inst suffix} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$suffix" twin] || $twin eq $name} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

# Worst slack over a cell's outputs, or "" for a cell that drives nothing timed
proc output_slack {inst kind} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $kind]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# A cell that drives a clock net (tree buffers, clock gates)
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The swaps below judge a cell by the slack of the paths through its
# outputs. The clock network is left out of them, because a clock buffer's
# slack is that of the paths it clocks, so a failing path would make its
# capture clock faster, which costs that path. An SLVT east leg for the tile
# inputs into u_stop2 and u_stop3 brings those taps 30 ps earlier at SS
# (317.9 to 286.0 ps) and the tile inputs as much later, and 48 bridge clock
# cells in RVT for hold make the bridge's latest registers (qt-16, first ECO
# round).
proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [drives_clock $inst]} continue
        lappend cells $inst
    }
    return $cells
}
set cells [standard_cells]
set ::eco_swaps {}

# ECO_CLOCK_FLAVOUR (L, R or SL) puts every cell of the clock network back
# in the flavour that the tree was built with, undoing an earlier round's
# swaps there.
if {[info exists ::env(ECO_CLOCK_FLAVOUR)] && $::env(ECO_CLOCK_FLAVOUR) ne ""} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || ![drives_clock $inst]} continue
        set twin [flavour $inst $::env(ECO_CLOCK_FLAVOUR)]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        lappend ::eco_swaps [$inst getName] [$twin getName]
        incr restored
    }
    utl::info FLW 943 "eco: $restored clock cells put back to flavour $::env(ECO_CLOCK_FLAVOUR)"
    figures "after the clock cells' flavour"
}

# Setup: cells that drive a failing path go to SLVT, unless their hold
# slack is thin
set hold_guard 15
# A margin (ps, ECO_SWAP_MARGIN) takes in cells on paths that the flow's
# extraction reads just met, since sign-off's reads a few ps worse (-0.15 ps
# here against -1.2 ps in sign-off, rs-21).
set swap_margin [expr {[info exists ::env(ECO_SWAP_MARGIN)] && $::env(ECO_SWAP_MARGIN) ne "" ? $::env(ECO_SWAP_MARGIN) : 0}]
set swapped 0
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach inst $cells {
        set setup [output_slack $inst slack_max]
        if {$setup eq "" || $setup >= $swap_margin} continue
        set twin [flavour $inst SL]
        if {$twin eq "NULL"} continue
        set hold [output_slack $inst slack_min]
        if {$hold ne "" && $hold < $hold_guard} continue
        $inst swapMaster $twin
        lappend ::eco_swaps [$inst getName] [$twin getName]
        incr changed
    }
    incr swapped $changed
    figures "setup round $round, $changed swaps"
    if {$changed == 0} break
}

# Hold: cells that drive a failing hold path go to the next slower flavour
# while their setup slack allows it
set setup_guard 30
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach inst $cells {
        set hold [output_slack $inst slack_min]
        if {$hold eq "" || $hold >= 0} continue
        set name [[$inst getMaster] getName]
        set slower [expr {[string match *_SL $name] ? "L" : ([string match *_L $name] ? "R" : "")}]
        if {$slower eq ""} continue
        set twin [flavour $inst $slower]
        if {$twin eq "NULL"} continue
        set setup [output_slack $inst slack_max]
        if {$setup ne "" && $setup < $setup_guard} continue
        $inst swapMaster $twin
        lappend ::eco_swaps [$inst getName] [$twin getName]
        incr changed
    }
    incr swapped $changed
    figures "hold round $round, $changed swaps"
    if {$changed == 0} break
}

utl::info FLW 940 "eco: $swapped flavour swaps"
figures "after the ECO"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Extraction drops the detailed router's patches from this session's
# database, so the swaps are written out and applied to the routed database
# in a session of their own (eco_apply.tcl).
set out [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
foreach {name master} $::eco_swaps {
    puts $out [list $name $master]
}
close $out
