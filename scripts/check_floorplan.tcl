# Floorplan and scan check of a placed ring_stop (make ring_stop-check)

# The die is sized to 54% from the synthesized cells with their scan twins. Port
# buffers and repair add about 2.5 points by detailed placement, hence the tolerance.
set target_utilization 54.0
set utilization_tolerance 4.0
set min_channel 7.0
set top_layer M6
set chains 8

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS: $text"
}

proc check {} {
    global target_utilization utilization_tolerance min_channel top_layer chains

    # Inputs
    foreach name {RING_STOP_DB RING_STOP_SETTINGS} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "$name is not set or not readable"
        }
    }
    # A DEF is read with the platform's LEFs
    set design $::env(RING_STOP_DB)
    if {[file extension $design] eq ".def"} {
        set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach flavor {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
        read_lef $platform/lef/fakeregfile_64x64.lef
        read_def $design
    } else {
        read_db $design
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$design holds no design" }
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]

    # Flow settings
    set settings [open $::env(RING_STOP_SETTINGS)]
    set text [read $settings]
    close $settings
    if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*:?=\s*(\S+)} $text -> max_layer]} {
        miss "settings: no MAX_ROUTING_LAYER"
    } elseif {[[$tech findLayer $max_layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        miss "settings: MAX_ROUTING_LAYER is $max_layer, above $top_layer"
    }

    # Utilization: standard cells with taps, plus macros, over the core
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} { lappend macros $inst }
    }
    set utilization [expr {100.0 * $used / $core_area}]
    puts [format "utilization %.1f%% (target %.0f%% within %.0f points)" $utilization $target_utilization $utilization_tolerance]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        miss [format "utilization %.1f%%, outside %.0f%% +/- %.0f" $utilization $target_utilization $utilization_tolerance]
    }

    # Macros: count, orientation, pins on one vertical edge, facing pairs and channels
    if {[llength $macros] != 10} { miss "[llength $macros] macros, expected 10" }
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set row {}
    foreach inst $macros {
        set master [$inst getMaster]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} { miss "macro [$inst getName] is $orient, not R0 or MY" }
        set sides {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set box [$mterm getBBox]
            if {[$box xMin] == 0} {
                dict set sides left 1
            } elseif {[$box xMax] == [$master getWidth]} {
                dict set sides right 1
            } else {
                dict set sides other 1
            }
        }
        if {[dict keys $sides] ne {left}} { miss "macro [$master getName] has pins off its left edge" }
        set pins_east [expr {$orient eq "MY"}]
        set box [$inst getBBox]
        lappend row [list [$box xMin] [$box xMax] $pins_east [$inst getName] [$box yMin] [$box yMax]]
        if {[regexp {g_direction\\?\[0\\?\]} [$inst getName]] && [$box xMax] > $middle} {
            miss "eastbound macro [$inst getName] is not under the west half"
        }
    }
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
        lassign [lindex $row [expr {$i - 1}]] - west_right west_pins_east west_name west_bottom west_top
        lassign [lindex $row $i] east_left - east_pins_east east_name east_bottom east_top
        if {$east_bottom >= $west_top || $west_bottom >= $east_top} continue
        set gap [expr {double($east_left - $west_right) / $dbu}]
        if {$west_pins_east && !$east_pins_east} {
            if {$gap < $min_channel} { miss [format "pin channel %.2f um between %s and %s" $gap $west_name $east_name] }
        } elseif {$west_pins_east || !$east_pins_east} {
            miss "macros $west_name and $east_name do not face each other"
        } elseif {$gap > 0 && $gap < $min_channel} {
            miss [format "gap of %.2f um between %s and %s" $gap $west_name $east_name]
        }
    }

    # Pins: sides by prefix, layers, and the ring lanes at one height on both edges
    set heights {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $top_layer} { miss "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
                }
            }
            continue
        }
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0} { miss "pin $name is not placed"; continue }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } else {
            set side inside
        }
        switch -glob -- $name {
            west_* { set want west; set layers {M4 M6} }
            east_* { set want east; set layers {M4 M6} }
            tile_* { set want north; set layers {M3 M5} }
            clk { set want inside; set layers {M6} }
            default { set want south; set layers {M3 M4 M5 M6} }
        }
        if {$side ne $want} { miss "pin $name on the $side side, expected $want" }
        if {$layer ni $layers} { miss "pin $name on $layer, expected [join $layers { or }]" }
        if {$name eq "clk"} {
            set off [expr {hypot($x - ([$die xMin] + [$die xMax]) / 2.0, $y - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
            if {$off > 5.0} { miss [format "clk pin %.1f um from the centre" $off] }
        }
        if {[regexp {^(west|east)_(.*)$} $name -> edge signal]} { dict set heights $signal $edge [list $y $layer] }
    }
    dict for {signal edges} $heights {
        if {[dict size $edges] != 2 || [dict get $edges west] ne [dict get $edges east]} {
            miss "lane signal $signal differs between the west and east edges"
        }
    }

    # Scan flops, clock gates and lockup latches
    set plain 0
    set scan 0
    set gates 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match SDF* $name]} { incr scan }
        if {[regexp {^(DFF|ASYNC_DFF)} $name]} { incr plain }
        if {[string match ICG* $name]} { incr gates }
    }
    puts "$scan scan flops, $plain other flops, $gates clock gates"
    if {$plain > 0} { miss "$plain flops are not scan flops" }
    if {$scan == 0} { miss "no scan flops" }
    if {$gates == 0} { miss "no clock gates" }

    # Chains from scan_in to scan_out, through buffers that repair added
    set stitched 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
    }
    if {$stitched == 0} {
        puts "chains are not stitched"
        return
    }
    set visited 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { miss "scan_in\[$chain\] drives nothing"; continue }
        set net [$bterm getNet]
        set length 0
        set ended 0
        while {!$ended} {
            set next [scan_step $net]
            if {[llength $next] != 1} { miss "chain $chain breaks after $length flops"; break }
            set iterm [lindex $next 0]
            if {$iterm eq "scan_out\[$chain\]"} { set ended 1; break }
            set inst [$iterm getInst]
            if {[string match DLL* [[$inst getMaster] getName]]} {
                set net [[$inst findITerm Q] getNet]
                set end [scan_step $net]
                if {$end ne [list "scan_out\[$chain\]"]} { miss "chain $chain: lockup latch [$inst getName] does not reach scan_out\[$chain\]" }
                set ended 1
                break
            }
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { miss "chain $chain: [$inst getName] has no QN net"; break }
        }
        if {$ended} {
            puts "chain $chain: $length flops"
            incr visited $length
        }
    }
    if {$visited != $scan} { miss "chains hold $visited of $scan scan flops" }
}

# The next scan input that a net reaches through buffers and inverters
proc scan_step {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

if {[catch check error]} {
    puts "ERROR: check_floorplan could not run: $error"
    exit 2
}
if {[llength $misses]} {
    puts "check_floorplan: [llength $misses] misses"
    exit 1
}
puts "check_floorplan: pass"
exit 0
