#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 [--break CHAIN] STITCHED_ODB CHAIN_REPORT" >&2
    exit 2
}

break_chain=""
if [ "${1:-}" = "--break" ]; then
    break_chain=${2:?}
    shift 2
fi
[ $# -eq 2 ] || usage
odb=$1
report=$2
[ -f "$odb" ] || { echo "FAIL no database $odb"; exit 1; }
[ -f "$report" ] || { echo "FAIL no chain report $report"; exit 1; }

work=build/scan/sim${break_chain:+_break_$break_chain}
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# NETLIST
NETLIST_ODB=$odb NETLIST=$work/wte_scan.v CHAIN_REPORT=$report BREAK_CHAIN=$break_chain \
    openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -n 20 "$work/netlist.log"; echo "FAIL netlist not written"; exit 1; }
grep "FLW-0952" "$work/netlist.log" || true

# Every threshold flavour has the same function, so the netlist is read against the RVT models.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$work/wte_scan.v" > "$work/wte_scan_rvt.v"

# CELL MODELS
# Run-time copy of the sequential models with 10 ps on the flop and latch outputs. With zero
# delay, a flop whose clock passes a clock gate or a test mux samples its neighbour's new value.
sed -E 's/^\tbuf \((QN?), (int_fwire_IQN?)\);/\tbuf #0.01 (\1, \2);/' \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/asap7sc7p5t_SEQ_RVT_TT_220101.v"
grep -q 'buf #0.01 (QN' "$work/asap7sc7p5t_SEQ_RVT_TT_220101.v" || { echo "FAIL flop models not patched"; exit 1; }

# LENGTHS
awk '$1 == "chain" && $3 == "length" { printf "%x\n", $4 }' "$report" > "$work/lengths.hex"
[ "$(wc -l < "$work/lengths.hex")" -eq 16 ] || { echo "FAIL chain report lists $(wc -l < "$work/lengths.hex") chains"; exit 1; }

# SIMULATION
start=$SECONDS
iverilog -g2012 -o "$work/wte_scan.vvp" -s wte_scan_tb \
    tb/wte_scan_tb.sv "$work/wte_scan_rvt.v" tb/models/fakeram7_64x256.v tb/models/fakeram_256x128.v \
    tb/models/fakeregfile_64x64.v "$work/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$kit/asap7sc7p5t_OA_RVT_TT_201020.v" "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    > "$work/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/compile.log" | tail -n 20; echo "FAIL compile"; exit 1; }
vvp -n "$work/wte_scan.vvp" +lengths="$work/lengths.hex" > "$work/sim.log" 2>&1 || true
grep -E "^(PASS|FAIL)|passed, .* failed" "$work/sim.log" || true
echo "shift simulation: $((SECONDS - start)) s, log in $work/sim.log"

grep -Eq "^16 passed, 0 failed$" "$work/sim.log"
