# Swap every ASAP7 DFFHQN flop for its SDFH scan twin

# OpenROAD's scan_replace fails on asap7, so the swap is done in odb. A new instance
# takes the old one's name, nets and place, with SE on scan_en and SI left for
# the stitching step after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} { utl::error FLW 901 "scan swap: no scan_en port" }
if {[$scan_enable_port getNet] eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
} else {
    set scan_enable [$scan_enable_port getNet]
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} { utl::error FLW 902 "scan swap: no SDFHx$drive for [$inst getName]" }

    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend connections $pin $net }
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_flop setLocation $x $y
        $scan_flop setOrient $orient
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
utl::info FLW 903 "scan swap: $swapped flops now scan flops"
if {$plain > 0} { utl::warn FLW 904 "scan swap: $plain flops have no scan twin" }
