#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/mutant-reset-sync-fault}
proof=scripts/mutant_reset_sync_equiv.sh
mkdir -p "$work"

# Runs the proof's checks named in CHECKS on a copy of source edited by a perl expression, or on
# the original RTL when source is empty, and passes when every check gives a counterexample
fault() {
    local name=$1
    local source=$2
    local edit=$3
    local result=$work/$name/result.txt
    rm -rf "${work:?}/$name"
    mkdir -p "$work/$name"
    local edited=()
    if [ -n "$source" ]; then
        edited=("$work/$name/$(basename "$source")")
        perl -0pe "$edit" "$source" > "${edited[0]}"
        if cmp -s "$source" "${edited[0]}"; then
            echo "FAIL $name: the edit did not apply" > "$work/$name/line.txt"
            return
        fi
    fi
    OUT="$work/$name" "$proof" "${edited[@]}" > "$result" 2>&1
    local runs
    local found
    runs=$(grep -c '^\(PASS\|FAIL\) ' "$result")
    found=$(grep -c '^FAIL .*: counterexample at step' "$result")
    if [ "$runs" -gt 0 ] && [ "$found" = "$runs" ]; then
        echo "PASS $name: $(sed -n 's/^FAIL \([a-z ]*\): \(counterexample at step [^,]*\),.*/\1, \2/p' "$result" | paste -sd ';' | sed 's/;/; /g')" > "$work/$name/line.txt"
    else
        echo "FAIL $name: not every check gave a counterexample, $(grep -m1 -v 'counterexample at step' "$result")" > "$work/$name/line.txt"
    fi
}

# The two lanes run side by side, one thread each
(
    # A request raised before the release is taken in the mutant's first free edges, as no
    # armed flag holds it off. rst_n is held over two pclk edges, because after three the request
    # has already left request_f when the flop after the synchronizer releases rst_f.
    RESET_PCLK_EDGES=2 CHECKS="relation early" fault request_unarmed rtl/wte_apb_regs.v \
        's/~rst_f & armed & request_f & ~pending/~rst_f & request_f & ~pending/'
    # ck_f captures a new status snapshot in every cycle, whatever the handshake says
    CHECKS="stability" fault capture_always rtl/wte_apb_regs.v \
        's/wire capture_snapshot = ~\(snapshot_request_f \^ snapshot_acknowledge_f\);/wire capture_snapshot = 1\x27b1;/'
) &
lane=$!
(
    # rst_n low over one pclk edge only, far shorter than 32 ck_f cycles of the 10 ns pclk
    RESET_PCLK_EDGES=1 CHECKS="relation" fault short_reset "" ""
    # rst_f leaves the mark ring as it was, so marks of a sweep cut by rst_n outlive the reset
    CHECKS="latency" fault ring_kept rtl/wte_crc_delay.v \
        's/                if \(rst_f\)\n                    mark_ring\[i\] <= 1\x27b0;\n                else if/                if/'
)
wait "$lane"

status=0
for name in request_unarmed capture_always short_reset ring_kept; do
    cat "$work/$name/line.txt" 2>/dev/null || echo "FAIL $name: no result"
    grep -q '^PASS ' "$work/$name/line.txt" 2>/dev/null || status=1
done
exit $status
