#!/usr/bin/env bash
# Bad input for the port-gate assertions in wte_sideband and wte_cmd_port: a copy of the RTL
# whose sideband gate also closes in every cycle before a ck_q edge, while transfers are held.
# The restore run must then stop on the assertion. Exits 0 when it does.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/gate-fault
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.v "$work/rtl/"
sed -i 's/        port_enable_q <= run & (open_count == OPEN_DELAY);/        port_enable_q <= run \& (open_count == OPEN_DELAY) \& ~q_edge_next;/' "$work/rtl/wte_clock_reset.v"
grep -q "q_edge_next;" "$work/rtl/wte_clock_reset.v" || { echo "FAIL port gate fault: the edit did not apply"; exit 1; }
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$work/rtl/|g")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 4 --top-module wte_tb \
    -Mdir "$work/obj" $files tb/models/*.v $(envsubst < rtl/kit_cells.f) tb/wte_device.sv tb/wte_port_check.sv tb/wte_tb.sv \
    > "$work/build.log" 2>&1 || { echo "FAIL port gate fault: build failed, see $work/build.log"; exit 1; }
"$work/obj/Vwte_tb" +test=restore +period_ns=0.941 > "$work/run.log" 2>&1
if grep -q "wte_sideband.v:.*Assertion failed" "$work/run.log"; then
    echo "PASS port gate fault: $(grep -m1 'Assertion failed' "$work/run.log")"
else
    echo "FAIL port gate fault: the assertion did not fire, see $work/run.log"
    exit 1
fi
