# Routed repair ECO, second step: detailed routing of the nets that
# eco_repair.tcl changed, then fill
#
# Reads 6_0_eco_repaired.odb and writes 6_1_fill.odb for the flow's final
# report and GDS merge.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_repaired.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
    utl::error FLW 955 "eco_route: 6_0_eco_repaired.odb has no global routes"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router can stop with DRT-1231 on a pin whose net the repair did not
# touch (scan-enable pins of bridge registers in qt-11, and
# g_data_lane[1].u_datapath.out_flit[259] SE in rs-22's second round). A
# second detailed_route in the same session after that error does not
# recover (64 iterations of no time at all and 465 markers left, rs-22). So
# the step stops, and its next run, a fresh session from the same repaired
# database, clears those pins' nets first, as the pins named in
# 6_0_eco_route_pins.txt (accumulated over the runs of one round, which the
# make target removes when the round starts). The make target runs the step
# up to three times.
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
    # The database keeps the escapes that the message prints
    # (g_entry\[5\]), so the name is looked up as printed first.
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 957 "eco_route: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
if {[llength $cleared_pins]} {
    utl::info FLW 958 "eco_route: [llength $cleared_pins] pins without access in earlier runs, $cleared nets cleared"
}

# with_output_to_variable runs its body in a procedure of its own, where
# route_args is unknown, and returns its errors: redirect here instead.
sta::redirect_string_begin
set failed [catch {detailed_route {*}$route_args} message]
set route_log [sta::redirect_string_end]
puts $route_log
if {$failed} {
    puts "detailed_route: $message"
    # The pins are named in the router's log or in the error itself
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} "$route_log\n$message"] {
        lappend pins $pin
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
        utl::error FLW 956 "eco_route: detailed routing failed, see the lines above"
    }
    set channel [open $pin_file a]
    foreach pin $pins { puts $channel $pin }
    close $channel
    utl::error FLW 959 "eco_route: [llength $pins] pins without access, listed in $pin_file for the next run"
}

set violations [detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 952 "eco_route: $violations routing violations left"
}
if {![design_is_routed]} {
    utl::error FLW 953 "eco_route: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_route_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
