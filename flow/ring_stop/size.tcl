# Die and core of ring_stop from its synthesized netlist

set target_utilization 0.54
# Standard-cell area that the flow adds after synthesis (buffers of repair,
# the clock tree and hold repair), as a factor on the synthesized area with
# scan twins, lockup latches and taps. rs-12: 4,750 um2 synthesized, 5,668
# um2 after routing, which put the routed core at 60.6% where the target is
# the routed partition's 54% (Majorca-RS specification, Die outline at RTL freeze).
set growth 1.19
set aspect 1.22
set margin 1.08
set site_width 0.054
set row_height 0.27
set tap_width 0.108
set tap_distance 25.0
set pin_channel 7.0

read_db $::env(RING_STOP_SYNTH_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Standard cells, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set flops 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {$macro_width + [$master getWidth] / 1e3}]
        incr macros
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}
if {$flops == 0} { error "no DFFHQN flops in the synthesized netlist" }

# Lockup latches at the chain ends
set latch [$db findMaster DLLx1_ASAP7_75t_L]
set cell_area [expr {$cell_area + 8 * [$latch getWidth] * [$latch getHeight] / 1e6}]

# Core from the utilization target, then taps for its rows
set core_area [expr {($cell_area * $growth + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_area / $core_width}]
    set rows [expr {int($core_height / $row_height)}]
    set taps [expr {$rows * (2 + int($core_width / $tap_distance))}]
    set tap_area [expr {$taps * $tap_width * $row_height}]
    set core_area [expr {(($cell_area + $tap_area) * $growth + $macro_area) / $target_utilization}]
}

# The macro row with its pin channels must fit across the core
set row_width [expr {$macro_width + $macros / 2 * $pin_channel}]
if {$core_width < $row_width} {
    set core_width $row_width
    set core_height [expr {$core_area / $core_width}]
}

# Whole sites and pairs of rows
set step [expr {4 * $site_width}]
set core_width [expr {ceil($core_width / $step) * $step}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "ring_stop: %d flops, cells %.0f um2 (scan), taps %.0f um2, macros %.0f um2" $flops $cell_area $tap_area $macro_area]
puts [format "ring_stop: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% synthesized, %.1f%% expected after routing" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100 * (($cell_area + $tap_area) * $growth + $macro_area) / ($core_width * $core_height)}]]

set out [open $::env(RING_STOP_SIZE_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
