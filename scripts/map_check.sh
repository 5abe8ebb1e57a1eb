#!/usr/bin/env bash
# Runs every bench run of design.json with the eye-map access checker bound into the error
# accumulator. Each run must pass, a run with eye-map accesses must have every request counted,
# and at least one run must check a request.
set -uo pipefail
cd "$(dirname "$0")/.."
work=${WORK:-build/tb/map_check}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

# BUILD
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"]))')
checker=${CHECKER:-tb/wte_map_check.sv}
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 4 \
        --top-module wte_map_tb -Mdir "$work/obj" $rtl tb/models/*.v $(envsubst < rtl/kit_cells.f) $bench \
        "$checker" tb/wte_map_tb.sv > "$work/build.log" 2>&1; then
    echo "FAIL map check: build failed, see $work/build.log"
    exit 1
fi

# RUNS
failed=0
checked=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$work/run.$name.log"
    timeout 300 "$work/obj/Vwte_map_tb" $plusargs +period_ns=0.941 > "$log" 2>&1
    status=$?
    count=$(grep -o "eye-map access rule held: [0-9]* checks.*" "$log")
    if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "%Error\|BENCH FAIL" "$log"; then
        echo "FAIL map check $name: exit status $status, see $log"
        failed=1
    elif [ -n "$count" ]; then
        echo "PASS map check $name: $count"
        checked=$((checked + 1))
    elif grep -q "eye-map access rule: no eye-map access in this run" "$log"; then
        echo "PASS map check $name: no eye-map access in this run"
    else
        echo "FAIL map check $name: no line from the checker, see $log"
        failed=1
    fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

if [ $checked -eq 0 ]; then
    echo "FAIL map check: no run checked an eye-map request"
    failed=1
fi
exit $failed
