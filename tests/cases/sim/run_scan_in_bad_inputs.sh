#!/usr/bin/env bash
# The scan_in check must fail in the shift mode and on a chain head with its scan enable tied high
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/sim
work=${SIM_BAD_WORK:-$root/build/sim/scan_in_bad_inputs}
SIM_RING_STOP_NETLIST=${SIM_RING_STOP_NETLIST:-$root/build/ring_stop/results/asap7/ring_stop/base/6_final.v}
SIM_QUADRANT_NETLIST=${SIM_QUADRANT_NETLIST:-$root/build/quadrant/results/asap7/quadrant/base/6_final.v}
cycles=${SCAN_IN_BAD_CYCLES:-40}
mkdir -p "$work"
failed=0

# A case passes when the check fails for the reason given
expect_failure() {
    local name=$1 reason=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(tail -n 1 "$work/$name.log")
    if [ $status -ne 0 ] && [[ $verdict == FAIL* ]] && grep -qF -- "$reason" "$work/$name.log"; then
        echo "$name: caught ($verdict)"
    else
        echo "$name: not caught, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# A quadrant database stands in for its netlist as in the check itself
if [ -n "${SIM_QUADRANT_DB:-}" ]; then
    quadrant=(SIM_QUADRANT_DB="$SIM_QUADRANT_DB")
else
    [ -s "$SIM_QUADRANT_NETLIST" ] || { echo "FAIL scan_in_bad_inputs: no netlist $SIM_QUADRANT_NETLIST"; exit 1; }
    quadrant=(SIM_QUADRANT_NETLIST="$SIM_QUADRANT_NETLIST")
fi
[ -s "$SIM_RING_STOP_NETLIST" ] || { echo "FAIL scan_in_bad_inputs: no netlist $SIM_RING_STOP_NETLIST"; exit 1; }

# Shift mode: scan_en raised when the reset is released
expect_failure scan_en_high "UNKNOWN cycle 0: flop dut.u_stop" \
    env "${quadrant[@]}" SIM_RING_STOP_NETLIST="$SIM_RING_STOP_NETLIST" \
    SCAN_IN_XPROP_WORK="$work/scan_en_high" SCAN_IN_XPROP_ARGS="+cycles=$cycles +scan_en=1" \
    bash "$root/scripts/scan_in_xprop.sh"

# One chain head in every partition takes scan_in in functional mode
python3 "$cases/tie_scan_enable.py" "$SIM_RING_STOP_NETLIST" "$work/ring_stop_tied.v" > "$work/tied.log" || exit 1
cat "$work/tied.log"
flop=$(sed -n 's/^tied: \(\S*\) .*/\1/p' "$work/tied.log")
[ -n "$flop" ] || { echo "FAIL scan_in_bad_inputs: no flop named in $work/tied.log"; exit 1; }
expect_failure scan_enable_tied "UNKNOWN cycle -5: flop dut.u_stop0.$flop" \
    env "${quadrant[@]}" SIM_RING_STOP_NETLIST="$work/ring_stop_tied.v" \
    SCAN_IN_XPROP_WORK="$work/scan_enable_tied" SCAN_IN_XPROP_ARGS="+cycles=$cycles" \
    bash "$root/scripts/scan_in_xprop.sh"

if [ $failed -ne 0 ]; then
    echo "FAIL scan_in_bad_inputs: $failed of 2 bad inputs not caught"
    exit 1
fi
echo "PASS scan_in_bad_inputs: 2 of 2 bad inputs caught"
