#!/usr/bin/env bash
# Sign-off of both levels on the built databases, then the project's own checks
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
stop_final=${RING_STOP_FINAL:-build/ring_stop/results/asap7/ring_stop/eco3}
# the top's last ECO round that exists
quadrant_default=build/quadrant/results/asap7/quadrant/eco2
if [ ! -e "$quadrant_default/6_final.odb" ] && [ -e build/quadrant/results/asap7/quadrant/eco/6_final.odb ]; then
    quadrant_default=build/quadrant/results/asap7/quadrant/eco
fi
quadrant_final=${QUADRANT_FINAL:-$quadrant_default}
out=build/signoff
mkdir -p "$out"
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    tail -n 20 "$out/$name.log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

# Only SIGNOFF PASS counts: an open item is still a miss here.
verdict() {
    local config=$1
    local folder=$2
    shift 2
    signoff run "$config" -j "$cores" --out "$folder" --record "$@"
    python3 - "$folder/report.json" <<'EOF'
import json
import sys
verdict = json.load(open(sys.argv[1])).get("verdict")
print("verdict:", verdict)
sys.exit(0 if verdict == "PASS" else 1)
EOF
}

# ring_stop: the partition alone; quadrant: the top and the own checks
# across both levels; neither: all of it
part=${1:-all}
case $part in
    all | ring_stop | quadrant) ;;
    *) echo "signoff.sh: unknown part '$part' (ring_stop, quadrant or none)"; exit 2 ;;
esac

if [ "$part" != quadrant ]; then
step ring_stop_signoff verdict signoff/ring_stop.toml "$out/ring_stop" -D final="$stop_final"
fi
if [ "$part" != ring_stop ]; then
step quadrant_signoff verdict signoff/quadrant.toml "$out/quadrant" -D stop_final="$stop_final" -D final="$quadrant_final"

step checks make checks CHECKS_RING_STOP_RESULTS="$PWD/$stop_final" CHECKS_QUADRANT_RESULTS="$PWD/$quadrant_final"
step scan_shift make scan-shift SIM_RING_STOP_NETLIST="$PWD/$stop_final/6_final.v" SIM_QUADRANT_NETLIST="$PWD/$quadrant_final/6_final.v"
step reset_xprop make reset-xprop SIM_RING_STOP_NETLIST="$PWD/$stop_final/6_final.v" SIM_QUADRANT_NETLIST="$PWD/$quadrant_final/6_final.v"
step scan_in_xprop make scan-in-xprop SIM_RING_STOP_NETLIST="$PWD/$stop_final/6_final.v" SIM_QUADRANT_NETLIST="$PWD/$quadrant_final/6_final.v"
fi

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${missed[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
