# Detailed routing, resumed from the newest snapshot (route_snapshots.tcl)

# On a wired database the router routes only unwired nets in its first
# three iterations and repairs markers from the fourth on, so a resume
# costs the remaining iterations, not the routing from scratch. A snapshot
# that a stop cut short fails to load; remove it, and the resume takes the
# one before.
source $::env(SCRIPTS_DIR)/load.tcl

set snapshot_dir $::env(RESULTS_DIR)/5_2_route_snapshots
if {![file exists $snapshot_dir/source.md5]} {
    utl::error FLW 942 "route resume: no snapshots in $snapshot_dir"
}
set channel [open $snapshot_dir/source.md5]
set recorded [string trim [read $channel]]
close $channel
set current [lindex [exec md5sum $::env(RESULTS_DIR)/5_1_grt.odb] 0]
if {$recorded ne $current} {
    utl::error FLW 943 "route resume: the snapshots are of another global route ($recorded, now $current)"
}

set newest {}
set newest_time 0
foreach snapshot [glob -nocomplain $snapshot_dir/run*/drt_iter*.odb] {
    set time [file mtime $snapshot]
    if {$newest eq {} || $time > $newest_time} {
        set newest $snapshot
        set newest_time $time
    }
}
if {$newest eq {}} {
    utl::error FLW 944 "route resume: $snapshot_dir holds no drt_iter<n>.odb"
}
puts "route resume: from $newest"
set ::env(QUADRANT_ROUTE_SNAPSHOT) $newest

# The flow's routing step then finds the snapshot loaded
set relative [string range $newest [expr {[string length $::env(RESULTS_DIR)] + 1}] end]
load_design $relative 5_1_grt.sdc
source $::env(SCRIPTS_DIR)/detail_route.tcl
