#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/cmd-valid-reset-fault}
source=rtl/wte_cmd_port.v
proof=scripts/cmd_valid_reset_proof.sh
source tests/cases/mutant_fault_edit.sh

# The ck_h capture without the rst_f mask
fault capture_unmasked "port_valid\[c\] <= hold_pending\[c\] \& ~rst_f;" "port_valid[c] <= hold_pending[c];"

# The view with no transfer allowed on the first ck_h edge either, which the RTL makes
name=first_edge
rm -rf "${work:?}/$name"
mkdir -p "$work/$name"
sed "s/(cut_edges < 2'd2)/(cut_edges < 2'd1)/" tests/cases/cmd_reset_view.sv > "$work/$name/cmd_reset_view.sv"
if cmp -s tests/cases/cmd_reset_view.sv "$work/$name/cmd_reset_view.sv"; then
    echo "FAIL $name: the edit did not apply"
    status=1
elif VIEW="$work/$name/cmd_reset_view.sv" OUT="$work/$name" "$proof" > "$work/$name/result.txt" 2>&1; then
    echo "FAIL $name: the proof passed on a bad input"
    status=1
elif grep -q "counterexample at step" "$work/$name/result.txt"; then
    echo "PASS $name: $(grep -o 'counterexample at step [0-9]*' "$work/$name/result.txt")"
else
    echo "FAIL $name: no counterexample, $(head -1 "$work/$name/result.txt")"
    status=1
fi

exit $status
