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

# The old snapshot request with rst_n free: rst_f withdraws a request that pclk may be taking
name=old_request_reset_free
rm -rf "${work:?}/$name"
mkdir -p "$work/$name"
python3 - "$source" "$work/$name/$name.v" <<'PYTHON'
import sys

text = open(sys.argv[1]).read()
new = """        snapshot_request_f <= ~snapshot_acknowledge_f;
"""
old = """        if (rst_f) begin
            snapshot_request_f <= 1'b0;
        end else if (capture_snapshot) begin
            snapshot_request_f <= ~snapshot_request_f;
        end
"""
if text.count(new) != 1:
    sys.exit(f"the snapshot request is not where expected in {sys.argv[1]}")
open(sys.argv[2], "w").write(text.replace(new, old))
PYTHON
if [ $? -ne 0 ]; then
    echo "FAIL $name: the edit did not apply"
    status=1
elif RESET=free OUT="$work/$name" "$proof" "$work/$name/$name.v" > "$work/$name/result.txt" 2>&1; then
    echo "FAIL $name: the proof passed on a bad input"
    status=1
elif grep -q "counterexample at step" "$work/$name/result.txt"; then
    echo "PASS $name: $(grep -o 'counterexample at step [0-9]*' "$work/$name/result.txt")"
else
    echo "FAIL $name: no counterexample, $(head -1 "$work/$name/result.txt")"
    status=1
fi

exit $status
