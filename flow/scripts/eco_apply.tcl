# Timing ECO: the flavour swaps applied to the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Macro clock nets named like their buffers, as in eco.tcl
set renames {}
foreach net [$block getNets] {
    if {[regexp {^ring_stop_macro_(trunk|clock_([0-9]+))$} [$net getName] -> kind index]} {
        lappend renames $net [expr {$kind eq "trunk" ? "clk_macro_trunk" : "clk_macro_$index"}]
    }
}
foreach {net name} $renames {
    $net rename $name
}

set count 0
set swaps [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt]
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 941 "eco: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
utl::info FLW 942 "eco: $count flavour swaps applied"

# eco_repair.tcl takes it on from here
write_db $::env(RESULTS_DIR)/6_0_eco_swapped.odb
