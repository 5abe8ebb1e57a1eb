#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/irq-power-up-fault}
source=rtl/wte_apb_regs.v
proof=scripts/irq_power_up_proof.sh
source tests/cases/mutant_fault_edit.sh

# The interrupt without status_primed, so the reload after apb_presetn can set it
fault status_unprimed "wire command_ended = take_snapshot & status_primed & snapshot_f\[42\];" "wire command_ended = take_snapshot \& snapshot_f[42];"

# done_pending kept through rst_n, so its power-up value reaches a later snapshot
name=done_kept
rm -rf "${work:?}/$name"
mkdir -p "$work/$name"
python3 - "$source" "$work/$name/$name.v" <<'PYTHON'
import sys

text = open(sys.argv[1]).read()
old = """        if (rst_f) begin
            done_pending <= 1'b0;
        end else if (capture_snapshot) begin
            done_pending <= 1'b0;
"""
new = """        if (capture_snapshot) begin
            done_pending <= 1'b0;
"""
if text.count(old) != 1:
    sys.exit(f"the done_pending reset is not where expected in {sys.argv[1]}")
open(sys.argv[2], "w").write(text.replace(old, new))
PYTHON
if [ $? -ne 0 ]; then
    echo "FAIL $name: the edit did not apply"
    status=1
elif OUT="$work/$name" "$proof" "$work/$name/$name.v" > "$work/$name/result.txt" 2>&1; then
    echo "FAIL $name: the proof passed on a bad input"
    status=1
elif grep -q "counterexample at step" "$work/$name/result.txt"; then
    echo "PASS $name: $(grep -o 'counterexample at step [0-9]*' "$work/$name/result.txt")"
else
    echo "FAIL $name: no counterexample, $(head -1 "$work/$name/result.txt")"
    status=1
fi

exit $status
