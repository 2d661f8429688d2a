#!/usr/bin/env bash
# Continuous integration: function checks, model tests, partition placement,
# early sign-off at both levels, the floorplan check and the SDCs' derates
set -u
cd "$(dirname "$0")/.."

cores=${CI_CORES:-12}
flow_cores=${CI_FLOW_CORES:-4}
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# Each step leaves its log and a status file; the summary reads them all.
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "passed $((SECONDS - start))" > "$out/$name.status"
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        echo "FAILED $((SECONDS - start))" > "$out/$name.status"
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    fi
    tail -n 15 "$out/$name.log"
}

# Function checks and the model tests
# They run beside the flow steps below, which need few threads, so that CI
# takes the longer of the two and not their sum (43 minutes in a row at
# four threads).
function_checks() {
    step ring_stop_function signoff run signoff/ring_stop.toml --only lock,design,bench,coverage,mutants -j "$cores" --out "$out/ring_stop.function"
    step quadrant_function signoff run signoff/quadrant.toml --only lock,design,bench,coverage,mutants -j "$cores" --out "$out/quadrant.function"
    step model_tests python3 -m pytest -q tests
}
function_checks > "$out/function_checks.txt" 2>&1 &
function_pid=$!

# Partition through placement, then its constraints and floorplan
step ring_stop_place make ring_stop-place RING_STOP_CORES="$flow_cores"
step ring_stop_abstract make ring_stop-abstract RING_STOP_CORES="$flow_cores"
step ring_stop_early signoff run signoff/ring_stop.toml --early build/ring_stop/results/asap7/ring_stop/base/3_place.odb -j "$flow_cores" --out "$out/ring_stop.early"
step ring_stop_floorplan make ring_stop-check
step sdc_derates make check-sdc-derates

# Top level from its synthesized netlist
step quadrant_synth make quadrant-synth QUADRANT_THREADS="$flow_cores"
step quadrant_early signoff run signoff/quadrant.toml --early build/quadrant/results/asap7/quadrant/base/1_2_yosys.v -j "$flow_cores" --out "$out/quadrant.early"

wait "$function_pid"
cat "$out/function_checks.txt"

echo
passed=0
failed=0
missed=()
for name in ring_stop_function quadrant_function model_tests ring_stop_place ring_stop_abstract \
        ring_stop_early ring_stop_floorplan sdc_derates quadrant_synth quadrant_early; do
    if [ -f "$out/$name.status" ] && [ "$(cut -d' ' -f1 "$out/$name.status")" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$name")
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "failed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
