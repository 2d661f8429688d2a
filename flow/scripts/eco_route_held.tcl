# Routed repair ECO, second step, routing only the nets that eco_repair.tcl
# changed while every other net keeps its wires, then fill
#
# A drop-in for eco_route.tcl: reads 6_0_eco_repaired.odb and writes
# 6_1_fill.odb. The routing passes and their checks run as sessions of
# their own (eco_route_held_pass.tcl, eco_route_held_check.tcl), since the
# router keeps its view of the design from one detailed_route to the next
# in a session and would not see the held nets change.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_repaired.odb 6_0_eco.sdc
if {![grt::have_routes]} {
    utl::error FLW 883 "eco_route_held: 6_0_eco_repaired.odb has no global routes"
}

set route_args [list -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set ::env(ECO_ROUTE_HELD_ARGS) $route_args

# Nets of pins without access in earlier runs, as in eco_route.tcl
set block [ord::get_db_block]
set pin_file $::env(RESULTS_DIR)/6_0_eco_route_pins.txt
set cleared_pins {}
if {[file exists $pin_file]} {
    set channel [open $pin_file]
    set cleared_pins [split [string trim [read $channel]] "\n"]
    close $channel
}
set cleared 0
foreach pin $cleared_pins {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 888 "eco_route_held: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
if {[llength $cleared_pins]} {
    utl::info FLW 889 "eco_route_held: [llength $cleared_pins] pins without access in earlier runs, $cleared nets cleared"
}

set stem $::env(RESULTS_DIR)/6_0_eco_route_held
write_db ${stem}_0.odb

# The sessions get the flow's environment and thread count
set scripts_dir [file dirname [file normalize [info script]]]
source $scripts_dir/eco_route_held_procs.tcl
proc run_session {script log} {
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set failed [catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) -no_splash \
        $::scripts_dir/$script > $log 2>@1}]
    return [expr {!$failed}]
}

proc marker_key {marker} {
    return [join [lrange $marker 0 5] :]
}

# Routing passes, each followed by its check
# A pass whose router leaves markers is followed by the next pass. A pass
# that the router ends clean is checked afresh by the router's checker,
# since the router does not see some of its own violations against the
# nets held as special wiring (eco_route_held_pass.tcl). Markers that the
# check finds and that were not there before the routing go to the next
# pass.
set dbu [$block getDbUnitsPerMicron]
# ECO_ROUTE_HELD_PASSES: routing passes at most
set passes [expr {[env_var_exists_and_non_empty ECO_ROUTE_HELD_PASSES] ? $::env(ECO_ROUTE_HELD_PASSES) : 3}]
set failure ""
set done 0
set routed_nets {}
set check_markers ""
set reports $::env(REPORTS_DIR)/6_0_eco_route_held
set candidate ${stem}_checked.odb
set fixed_zone [expr {[env_var_exists_and_non_empty ECO_ROUTE_HELD_FIXED_ZONE] ? $::env(ECO_ROUTE_HELD_FIXED_ZONE) : ""}]
for {set pass 1} {$pass <= $passes && !$done} {incr pass} {
    set ::env(ECO_ROUTE_HELD_INPUT) ${stem}_[expr {$pass - 1}].odb
    set ::env(ECO_ROUTE_HELD_OUTPUT) ${stem}_$pass.odb
    set ::env(ECO_ROUTE_HELD_DRC) ${reports}_${pass}_drc.rpt
    set ::env(ECO_ROUTE_HELD_SUMMARY) ${stem}_$pass.txt
    set ::env(ECO_ROUTE_HELD_MARKERS) $check_markers
    # The later passes route few nets, so the nets beside them are held as
    # fixed wiring, which the router checks against in full
    # (eco_route_held_pass.tcl).
    set ::env(ECO_ROUTE_HELD_FIXED_ZONE) [expr {$fixed_zone ne "" ? $fixed_zone : $pass > 1}]
    set log $::env(LOG_DIR)/6_0_eco_route_held_$pass.log
    set start [clock seconds]
    set ok [run_session eco_route_held_pass.tcl $log]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {!$ok} {
        set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
        if {[llength $pins]} {
            set channel [open $pin_file a]
            foreach pin $pins {
                puts $channel $pin
            }
            close $channel
            utl::error FLW 890 "eco_route_held: [llength $pins] pins without access in pass $pass, listed in $pin_file for the next run"
        }
        set failure "routing pass $pass failed, see $log"
        break
    }
    set channel [open $::env(ECO_ROUTE_HELD_SUMMARY)]
    set summary [read $channel]
    close $channel
    foreach name [dict get $summary routed_nets] {
        dict set routed_nets $name 1
    }
    set markers [dict get $summary markers]
    set iterations [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $text] {set count}]
    utl::info FLW 891 "eco_route_held: pass $pass routed [dict get $summary routed] nets, [dict get $summary near] held as fixed\
        and [dict get $summary held] as special wiring ([dict get $summary out] of them out of view)\
        in [expr {[clock seconds] - $start}] s; markers by iteration [join $iterations {, }]"
    set check_markers ""
    if {$markers > 0} {
        if {[dict get $summary released] == 0} {
            set failure "$markers markers left in pass $pass that no net can be taken off for"
            break
        }
        continue
    }

    set ::env(ECO_ROUTE_HELD_INPUT) ${stem}_$pass.odb
    set ::env(ECO_ROUTE_HELD_NETS) ${stem}_nets.txt
    set ::env(ECO_ROUTE_HELD_REGIONS) ""
    set ::env(ECO_ROUTE_HELD_REGIONS_OUT) ${stem}_regions.txt
    set ::env(ECO_ROUTE_HELD_MARKERS_OUT) ${reports}_${pass}_check.rpt
    set ::env(ECO_ROUTE_HELD_CANDIDATE) $candidate
    set channel [open $::env(ECO_ROUTE_HELD_NETS) w]
    puts $channel [join [lsort [dict keys $routed_nets]] "\n"]
    close $channel
    set log $::env(LOG_DIR)/6_0_eco_route_held_${pass}_check.log
    if {![run_session eco_route_held_check.tcl $log]} {
        set failure "the check of pass $pass failed, see $log"
        break
    }
    set found [eco_route_held_read_markers $::env(ECO_ROUTE_HELD_MARKERS_OUT) $dbu]
    set new $found
    if {[llength $found]} {
        set ::env(ECO_ROUTE_HELD_INPUT) ${stem}_0.odb
        set ::env(ECO_ROUTE_HELD_REGIONS) ${stem}_regions.txt
        set ::env(ECO_ROUTE_HELD_MARKERS_OUT) ${reports}_${pass}_before.rpt
        set log $::env(LOG_DIR)/6_0_eco_route_held_${pass}_before.log
        if {![run_session eco_route_held_check.tcl $log]} {
            set failure "the check before the routing failed, see $log"
            break
        }
        set before {}
        foreach marker [eco_route_held_read_markers $::env(ECO_ROUTE_HELD_MARKERS_OUT) $dbu] {
            dict set before [marker_key $marker] 1
        }
        set new [lmap marker $found {expr {[dict exists $before [marker_key $marker]] ? [continue] : $marker}}]
    }
    # A marker on one net alone is left to the router, whose own check
    # passes it: the checker reads a routed net's shapes back from the
    # database and finds spacing and end-of-line markers inside some nets
    # that the router's final check passes, in the flow's own routing too
    # (gcd: net124 on M3 in 5_2_route.odb).
    set same_net [lmap marker $new {expr {[llength [lsort -unique [lindex $marker 6]]] == 1 && [lindex $marker 7] == 0 ? $marker : [continue]}}]
    set new [lmap marker $new {expr {[lsearch -exact $same_net $marker] >= 0 ? [continue] : $marker}}]
    utl::info FLW 899 "eco_route_held: check of pass $pass found [llength $found] markers around the routed nets,\
        [llength $new] of them new between nets, [llength $same_net] new on one net"
    if {[llength $new] == 0} {
        set done 1
        break
    }
    set check_markers ${reports}_${pass}_new.rpt
    set channel [open $check_markers w]
    foreach marker $new {
        lassign $marker type layer x1 y1 x2 y2 nets
        puts $channel "violation type: $type"
        puts $channel "\tsrcs: [join [lmap net $nets {string cat net: $net}]]"
        puts $channel "\tbbox = ([expr {double($x1) / $dbu}], [expr {double($y1) / $dbu}]) -\
            ([expr {double($x2) / $dbu}], [expr {double($y2) / $dbu}]) on Layer $layer"
    }
    close $channel
}
if {$failure eq "" && !$done} {
    set failure "markers left after $passes passes"
}

if {$done} {
    file rename -force $candidate $::env(RESULTS_DIR)/6_1_fill.odb
    utl::info FLW 892 "eco_route_held: [dict size $routed_nets] nets routed in $pass passes, checks passed, 6_1_fill.odb written"
    for {set index 0} {$index <= $pass} {incr index} {
        file delete ${stem}_$index.odb
    }
} elseif {![env_var_equals ECO_ROUTE_HELD_FALLBACK 1]} {
    utl::error FLW 893 "eco_route_held: $failure"
} else {
    # Whole-die routing, asked for by ECO_ROUTE_HELD_FALLBACK=1
    utl::warn FLW 894 "eco_route_held: $failure; routing the whole die with eco_route.tcl"
    set log $::env(LOG_DIR)/6_0_eco_route_held_fallback.log
    if {![run_session eco_route.tcl $log]} {
        utl::error FLW 895 "eco_route_held: the whole-die routing failed too, see $log"
    }
    utl::info FLW 896 "eco_route_held: whole-die routing wrote 6_1_fill.odb ($log)"
}
