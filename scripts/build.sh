#!/usr/bin/env bash
# Both levels from a clean checkout to their final routed databases, with the
# partition's closure beside the top's implementation, then sign-off of both
# levels and the project's own checks (scripts/signoff.sh). It is what
# `make signoff` runs.
#
#   partition  place -> placed views -> tree, route -> routed views -> three
#              ECO rounds -> final views -> partition sign-off
#   top                      synthesis, placement on the placed views
#                                               tree, route on the routed views
#                                               -> timing ECO on the final views
#                                               -> top sign-off, own checks
#
# The partition's ECO rounds touch neither its pins nor its clock tree, so
# the top's tree and routing can use the routed views while they run; the
# top's ECO and sign-off wait for the final views. Every stage's wall time
# goes to build/logs/wall_time.tsv. Thread counts are pinned in flow/*.mk.
set -u
cd "$(dirname "$0")/.."

logs=build/logs
mkdir -p "$logs"
table=$logs/wall_time.tsv
printf 'stage\tstart\tend\tminutes\tstatus\n' > "$table"
rm -f "$logs"/branch_*.done "$logs"/branch_*.failed

# The content of every file that the build reads: all tracked files but the
# records, the documents and this script, whose stage commands go into each
# stamp themselves. A stage that ended well on the same content (its
# stamp in build/logs) is kept, not run again, so a build that a stopped
# session left half done goes on where it stopped. Any change of content
# runs the stages that read it again; a build folder from a clean checkout
# has no stamp. The partition's stages leave out the files that only the
# top reads, so a change of the top's flow or constraints keeps them, and the
# layout stages leave out the benches, models, checks and sign-off
# configurations, which only the sign-off stages read. The stages ahead of
# the ECO rounds also leave out the ECO scripts (flow/scripts/eco*), which
# only the rounds read.
# BUILD_KEEP=0 runs every stage regardless.
content() {
    git ls-files -z -- . ':!runs' ':!doc' ':!README.md' ':!scripts/build.sh' "$@" |
        xargs -0 sha1sum | sha1sum | cut -c1-40
}
top_only=(':!flow/quadrant' ':!flow/quadrant.mk' ':!constraints/quadrant_*' ':!signoff/quadrant*' ':!designs/quadrant*')
checks_only=(':!tb' ':!tests' ':!model' ':!signoff' ':!.ci' ':!scripts/checks' ':!scripts/ci.sh'
    ':!scripts/signoff.sh' ':!scripts/bench_stall.sh' ':!scripts/scan_shift.sh' ':!scripts/scan_in_xprop.sh'
    ':!scripts/reset_xprop.sh' ':!flow/checks.mk' ':!flow/sim.mk')
eco_only=(':!flow/scripts/eco*')
top_layout_sources=$(content "${checks_only[@]}" "${eco_only[@]}")
top_sources=$(content "${checks_only[@]}")
top_signoff_sources=$(content)
partition_layout_sources=$(content "${top_only[@]}" "${checks_only[@]}" "${eco_only[@]}")
partition_sources=$(content "${top_only[@]}" "${checks_only[@]}")
partition_signoff_sources=$(content "${top_only[@]}")
sources=$top_sources
keep=${BUILD_KEEP:-1}

stage() {
    local name=$1
    shift
    local start=$SECONDS
    local begin
    begin=$(date -u +%FT%T)
    local stamp=$logs/$name.stamp
    if [ "$keep" = 1 ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$sources $*" ]; then
        echo "=== $name ($begin): kept, it ended well on the same sources"
        printf '%s\t%s\t%s\t%.1f\t%s\n' "$name" "$begin" "$begin" 0 kept >> "$table"
        return 0
    fi
    rm -f "$stamp"
    echo "=== $name ($begin): $*"
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    printf '%s\t%s\t%s\t%.1f\t%s\n' "$name" "$begin" "$(date -u +%FT%T)" \
        "$(awk -v s=$((SECONDS - start)) 'BEGIN {print s / 60}')" "$status" >> "$table"
    if [ "$status" -ne 0 ]; then
        echo "--- $name FAILED (status $status), log $logs/$name.log"
        tail -n 20 "$logs/$name.log"
    else
        echo "$sources $*" > "$stamp"
    fi
    return "$status"
}

# Waits for a marker of the other branch; a failed branch stops this one.
await() {
    local marker=$1
    while [ ! -e "$logs/$marker.done" ]; do
        if [ -e "$logs/$marker.failed" ]; then
            echo "--- $marker failed, so this branch stops"
            return 1
        fi
        sleep 30
    done
}

partition() {
    local sources=$partition_layout_sources
    stage ring_stop_route make ring_stop-final &&
    stage ring_stop_views_routed make ring_stop-views-routed &&
    touch "$logs/branch_routed_views.done" &&
    sources=$partition_sources &&
    stage ring_stop_eco make ring_stop-eco3 &&
    stage ring_stop_views make ring_stop-abstract &&
    touch "$logs/branch_final_views.done" &&
    sources=$partition_signoff_sources &&
    stage ring_stop_signoff bash scripts/signoff.sh ring_stop
}

top() {
    local sources=$top_layout_sources
    stage quadrant_place make quadrant-place QUADRANT_VIEWS="$PWD/build/ring_stop/views_placed" &&
    await branch_routed_views &&
    stage quadrant_layout make quadrant-layout QUADRANT_VIEWS="$PWD/build/ring_stop/views_routed" &&
    await branch_final_views &&
    sources=$top_sources &&
    stage quadrant_eco make quadrant-eco-only QUADRANT_VIEWS="$PWD/build/ring_stop/views"
}

sources=$partition_layout_sources
stage ring_stop_place make ring_stop-place &&
stage ring_stop_views_placed make ring_stop-views-placed || exit 1

( partition || { touch "$logs/branch_routed_views.failed" "$logs/branch_final_views.failed"; exit 1; } ) &
partition_job=$!
( top ) &
top_job=$!
wait "$partition_job"
partition_status=$?
wait "$top_job"
top_status=$?

# The top's sign-off and the own checks need both levels built; a partition
# that built but missed its own sign-off still fails the whole run.
if [ "$top_status" -eq 0 ] && [ -e "$logs/branch_final_views.done" ]; then
    sources=$top_signoff_sources
    stage quadrant_signoff bash scripts/signoff.sh quadrant
    signoff_status=$?
else
    signoff_status=1
fi

column -t -s $'\t' "$table" 2>/dev/null || cat "$table"
if [ "$partition_status" -ne 0 ] || [ "$top_status" -ne 0 ] || [ "$signoff_status" -ne 0 ]; then
    echo "build: partition $partition_status, top $top_status, sign-off $signoff_status"
    exit 1
fi
