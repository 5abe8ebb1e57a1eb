#!/usr/bin/env bash
# Bad inputs for scripts/map_check.sh, the eye-map access checker bound into the error accumulator.
# First a copy of the RTL whose APB side raises a map request again in every cycle while one is
# pending, on which the workload run must stop on the checker. Then a copy of the checker that
# never counts, on which the workload run must end with the error that the rule was never checked.
# Exits 0 when both fail as expected.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/map-fault}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
status=0

build() {
    local name=$1
    local checker=$2
    local files
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$work/$name/rtl/|g")
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 4 --top-module wte_map_tb \
        -Mdir "$work/$name/obj" $files tb/models/*.v $(envsubst < rtl/kit_cells.f) tb/wte_device.sv tb/wte_port_check.sv \
        tb/wte_tb.sv "$checker" tb/wte_map_tb.sv > "$work/$name/build.log" 2>&1
}

copy_rtl() {
    local name=$1
    rm -rf "${work:?}/$name"
    mkdir -p "$work/$name/rtl"
    cp rtl/*.v "$work/$name/rtl/"
}

# SECOND MAP REQUEST WHILE ONE IS PENDING
copy_rtl second
sed -i 's/    assign core_request = ~rst_f & armed & request_f & ~pending & ~acknowledge_f;/    assign core_request = ~rst_f \& armed \& request_f \& (~pending | (pending_kind == KIND_MAP)) \& ~acknowledge_f;/' \
    "$work/second/rtl/wte_apb_regs.v"
if ! grep -q "(~pending | (pending_kind == KIND_MAP))" "$work/second/rtl/wte_apb_regs.v"; then
    echo "FAIL map outstanding fault: the edit did not apply"
    status=1
elif ! build second tb/wte_map_check.sv; then
    echo "FAIL map outstanding fault: build failed, see $work/second/build.log"
    status=1
else
    "$work/second/obj/Vwte_map_tb" +test=workload +period_ns=0.941 > "$work/second/run.log" 2>&1
    if grep -q "wte_map_check.sv:.*Assertion failed.*while the access taken in cycle" "$work/second/run.log"; then
        echo "PASS map outstanding fault: $(grep -m1 'Assertion failed' "$work/second/run.log")"
    else
        echo "FAIL map outstanding fault: the assertion did not fire, see $work/second/run.log"
        status=1
    fi
fi

# CHECKER THAT NEVER COUNTS
copy_rtl uncounted
sed 's/^          checks++;$//' tb/wte_map_check.sv > "$work/uncounted/wte_map_check.sv"
if grep -q "checks++;" "$work/uncounted/wte_map_check.sv"; then
    echo "FAIL uncounted map rule: the edit did not apply"
    status=1
elif ! build uncounted "$work/uncounted/wte_map_check.sv"; then
    echo "FAIL uncounted map rule: build failed, see $work/uncounted/build.log"
    status=1
else
    "$work/uncounted/obj/Vwte_map_tb" +test=workload +period_ns=0.941 > "$work/uncounted/run.log" 2>&1
    if grep -q "u_map_check eye-map access rule never checked" "$work/uncounted/run.log"; then
        echo "PASS uncounted map rule: $(grep -m1 'never checked' "$work/uncounted/run.log")"
    else
        echo "FAIL uncounted map rule: no error at the end of the run, see $work/uncounted/run.log"
        status=1
    fi
fi

exit $status
