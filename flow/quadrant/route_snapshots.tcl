# Detailed routing snapshots for a resume after a stop

# The top's routing outlasts a working session on the build machine. After
# each iteration the router writes drt_iter<n>.odb, and route_resume.tcl
# goes on from the newest one. A routing from the global route empties the
# folder and records the global route's checksum, so that no resume takes a
# snapshot of another global route. Each routing writes into a folder of its
# own (run0 from the global route, run1 and on when resumed).
set snapshot_dir $::env(RESULTS_DIR)/5_2_route_snapshots
if {[info exists ::env(QUADRANT_ROUTE_SNAPSHOT)]} {
    if {![file exists $snapshot_dir/source.md5]} {
        utl::error FLW 941 "route snapshots: $snapshot_dir/source.md5 is missing"
    }
    set run 1
    while {[file exists $snapshot_dir/run$run]} {
        incr run
    }
} else {
    file delete -force $snapshot_dir
    file mkdir $snapshot_dir
    set channel [open $snapshot_dir/source.md5 w]
    puts $channel [lindex [exec md5sum $::env(RESULTS_DIR)/5_1_grt.odb] 0]
    close $channel
    set run 0
}
file mkdir $snapshot_dir/run$run
puts "route snapshots: $snapshot_dir/run$run"
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshot_dir/run$run
