# Routed repair ECO: buffers and sizing for slew, capacitance, setup and hold
# on the routed database, with incremental global and detailed routing
#
# Reads the threshold swaps' database (6_0_eco_swapped.odb, from
# eco_apply.tcl) and the extracted parasitics of the routed wires
# (6_0_eco.spef, from eco.tcl; the swaps move no wire). Writes
# 6_0_eco_repaired.odb, with the changed nets' wires removed and their new
# guides, for eco_route.tcl.
#
# Settings (environment):
#   ECO_REPAIR_DESIGN   1 to repair slew and capacitance (default 1)
#   ECO_SETUP_MARGIN    setup margin in ps for repair_timing -setup, or
#                       empty to skip setup repair (default empty)
#   ECO_HOLD_MARGIN     hold margin in ps for repair_timing -hold, or empty
#                       to skip hold repair (default empty)
#   ECO_SLEW_MARGIN, ECO_CAP_MARGIN   margins in percent under the limits
#                       (default SLEW_MARGIN and CAP_MARGIN)
#   ECO_PLACEMENT_PADDING   free sites on each side of a new or resized cell
#                       (default 1)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_swapped.odb 6_0_eco.sdc
set block [ord::get_db_block]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set repair_design_on [env_or ECO_REPAIR_DESIGN 1]
set setup_margin [env_or ECO_SETUP_MARGIN ""]
set hold_margin [env_or ECO_HOLD_MARGIN ""]
set slew_margin [env_or ECO_SLEW_MARGIN [env_or SLEW_MARGIN 0]]
set cap_margin [env_or ECO_CAP_MARGIN [env_or CAP_MARGIN 0]]

set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_0_eco.spef
if {![file exists $spef]} {
    utl::error FLW 950 "eco_repair: $spef is missing; run eco.tcl first"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc figures {label} {
    puts "== $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 2
    report_check_types -max_slew -max_capacitance -max_fanout
    puts "slew violations: [sta::max_slew_violation_count]"
    puts "capacitance violations: [sta::max_capacitance_violation_count]"
}
figures "before the repair"

# Each standard cell's master and origin before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock nets with a slow edge, and hold buffers on static inputs
# (eco_clock.tcl gives the reasons). The split clock nets have no
# parasitics in this session until they are routed, so the repair below
# sees their loads a few ps early; ECO_HOLD_MARGIN covers that.
#   ECO_CLOCK_SLEW          split clock nets whose loads see a slower edge (ps)
#   ECO_REMOVE_HOLD_FROM    input port patterns whose hold buffers are removed
set clock_slew [env_or ECO_CLOCK_SLEW ""]
set hold_ports [env_or ECO_REMOVE_HOLD_FROM ""]
set touched {}
set kept_nets {}
if {$clock_slew ne "" || $hold_ports ne ""} {
    source [file join [file dirname [info script]] eco_clock.tcl]
}
if {$hold_ports ne ""} {
    lassign [eco_remove_port_hold_buffers $hold_ports] neighbours kept_nets
    lappend touched {*}$neighbours
    figures "after the hold buffers' removal"
}

remove_fillers
global_route -start_incremental
if {[llength $kept_nets]} {
    eco_mark_for_routing $kept_nets
}
if {$clock_slew ne ""} {
    lappend touched {*}[eco_clock_repair $clock_slew]
    figures "after the clock repair"
}
set touched_names {}
foreach inst $touched {
    dict set touched_names [$inst getName] 1
}

if {$repair_design_on} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
}
# Repeaters on long wires of failing setup paths
# repair_timing can't rebuffer a net whose parasitics come from the SPEF
# (RSZ-0075: it has no estimate to try a buffer tree on), so a net on a
# failing path whose loads lie further than ECO_REPEATER_LENGTH um from its
# driver gets one buffer halfway between the driver and its loads' centre.
set repeater_length [env_or ECO_REPEATER_LENGTH ""]
set repeater_cell [env_or ECO_REPEATER_CELL BUFx6f_ASAP7_75t_SL]
if {$repeater_length ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set repeated {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0 -sort_by_slack] {
        foreach pin_path [get_property $path points] {
            set pin [get_property $pin_path pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -of_objects $pin]
            if {$net eq "" || [dict exists $repeated [get_full_name $net]]} continue
            set driver [sta::sta_to_db_pin $pin]
            if {$driver eq "NULL"} continue
            set db_net [$driver getNet]
            lassign [$driver getAvgXY] ok dx dy
            set sx 0
            set sy 0
            set loads 0
            set far 0
            foreach iterm [$db_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] ok lx ly
                set sx [expr {$sx + $lx}]
                set sy [expr {$sy + $ly}]
                incr loads
                set distance [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
                if {$distance > $far} { set far $distance }
            }
            dict set repeated [get_full_name $net] 1
            if {$loads == 0 || [llength [$db_net getBTerms]] > 0 || $far < $repeater_length} continue
            set cx [expr {($dx + $sx / $loads) / 2.0 / $dbu}]
            set cy [expr {($dy + $sy / $loads) / 2.0 / $dbu}]
            # Without names of its own, insert_buffer crashes in this build
            # (signal 11 in dbBlock::makeNewInstName).
            insert_buffer -net [get_full_name $net] -buffer_cell $repeater_cell -location [list $cx $cy] \
                -buffer_name eco_repeater -net_name eco_repeater_net
            utl::info FLW 954 "eco_repair: repeater on [get_full_name $net] ($loads loads, [format %.1f $far] um) at ([format %.1f $cx], [format %.1f $cy])"
        }
    }
    figures "after the repeaters (their nets estimated)"
}
# Setup repair sizes gates. Cloning is left out, because a clone's new nets
# have no parasitics in this session (a clone 50 um from its driver read
# +1 ps here and -69 ps once extracted, rs-19).
if {$setup_margin ne ""} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
}
if {$hold_margin ne ""} {
    repair_timing -hold -hold_margin $hold_margin -verbose
}
# Delay cells in front of the endpoints that the hold repair left under its
# margin, each on its own pin (eco_hold_pins.tcl gives the reason):
#   ECO_HOLD_PIN_CELL        the cell, or empty to skip (default empty)
#   ECO_HOLD_PIN_SETUP_COST  its delay in ps at SS, which an endpoint's setup
#                            slack must spare over the setup margin (default 40)
#   ECO_HOLD_PIN_PASSES      cells an endpoint may get at most (default 6)
#   ECO_HOLD_PIN_LIMIT       endpoints a pass at most, the worst first (default 200)
set hold_pin_cell [env_or ECO_HOLD_PIN_CELL ""]
if {$hold_margin ne "" && $hold_pin_cell ne ""} {
    source [file join [file dirname [info script]] eco_hold_pins.tcl]
    eco_hold_pin_buffers $hold_pin_cell $hold_margin [expr {$setup_margin eq "" ? 0 : $setup_margin}] \
        [env_or ECO_HOLD_PIN_SETUP_COST 40] [env_or ECO_HOLD_PIN_PASSES 6] [env_or ECO_HOLD_PIN_LIMIT 200]
    figures "after the delay cells on hold endpoints"
}

# Cells that are new or resized; the rest stay where they are while the new
# ones are legalized
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master || [dict exists $touched_names $name]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# New and resized cells keep a site free on each side. One that closes a
# gap joins two runs of abutting cells, whose pins' access the router then
# chooses again. We take that to be why three untouched scan-enable pins in
# the bridge had no access point after an ECO (DRT-1231, qt-11), though no
# cell within 2 um of them had changed.
set padding [env_or ECO_PLACEMENT_PADDING 1]
foreach inst $changed {
    dpl::set_padding_inst $inst $padding $padding
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed again
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {[$inst getLocation] ne $location} {
            incr moved
            if {[lsearch -exact $changed $inst] < 0} {
                lappend changed $inst
            }
        }
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
utl::info FLW 951 "eco_repair: [llength $changed] new, resized or moved cells ($moved moved), $removed removed, [dict size $nets] nets to route again ($destroyed had wires)"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

# The guides go with the database; eco_route.tcl routes in a session of its
# own, so that the repair can run beside another router without its memory.
write_db $::env(RESULTS_DIR)/6_0_eco_repaired.odb
