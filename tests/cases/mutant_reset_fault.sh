#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/mutant-reset-fault}
source=rtl/wte_apb_regs.v
proof=scripts/mutant_reset_snapshot.sh
source tests/cases/mutant_fault_edit.sh

# ck_f captures a new snapshot in every cycle, whatever the handshake says
fault capture_always "wire capture_snapshot = ~(snapshot_request_f ^ snapshot_acknowledge_f);" "wire capture_snapshot = 1'b1;"
# The status register is clocked in every pclk cycle, whatever the handshake says
fault take_always "        .enable    (take_snapshot)," "        .enable    (1'b1),"

# The frozen RTL with rst_n free: rst_f withdraws a snapshot request that pclk may be taking
rm -rf "$work/frozen_reset_free"
if RESET=free OUT="$work/frozen_reset_free" "$proof" "$source" > "$work/frozen_reset_free.txt" 2>&1; then
    echo "FAIL frozen_reset_free: the proof passed on a bad input"
    status=1
elif grep -q "counterexample at step" "$work/frozen_reset_free.txt"; then
    echo "PASS frozen_reset_free: $(grep -o 'counterexample at step [0-9]*' "$work/frozen_reset_free.txt")"
else
    echo "FAIL frozen_reset_free: no counterexample, $(head -1 "$work/frozen_reset_free.txt")"
    status=1
fi

exit $status
