# ring_stop macro clock pins off the clock net before the tree is built

# The tree builder would give the ten macros a tree of their own, clocked well
# ahead of the flops. cts_repair.tcl hangs them on the register tree instead.
set block [ord::get_db_block]
set ::ring_stop_macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} { utl::error FLW 931 "cts: [$inst getName]/$pin is not connected" }
        lappend ::ring_stop_macro_clocks [list [$inst getName] $pin]
        $iterm disconnect
    }
}
utl::info FLW 932 "cts: [llength $::ring_stop_macro_clocks] macro clock pins taken off the clock net"
