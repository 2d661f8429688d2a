# Detailed routing saves the database after each of its iterations
#
# The top's detailed routing takes longer than a working session on the
# build machine, and a stop ends it without a result. With these snapshots a
# stopped routing goes on from its last saved iteration (route_resume.tcl):
# the router keeps every net that already has wires in its first three
# iterations, which then route only what is missing, and from the fourth on
# it repairs the markers as it would have.
#
# A routing from the global route empties 5_2_route_snapshots in the run's
# results and writes there the checksum of 5_1_grt.odb, so that a resume
# never takes a snapshot of another global route. Each routing writes its
# snapshots (drt_iter<n>.odb) into a folder of its own: run0 for the one
# from the global route, run1 and on for the resumed ones.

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
