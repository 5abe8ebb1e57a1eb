#!/usr/bin/env bash
# The bench on two copies of the RTL, each with one fault in how a CMD write waits for a STATUS round
# that shows it: reset_both_cmd_write must fail on each, at the check named below.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/reset-both-cmd-fault}
run=reset_both_cmd_write
source tests/cases/bench_faults.sh

# BAD INPUTS
# name, file, and the part of the failure text that names the check
faults=(
    "fresh_without_count wte_apb_regs.v after the completion returned 00000000"
    "status_request_late wte_apb_regs.v (1 modulo 4) at the falls"
)

edit() {
    python3 - "$@" <<'PYTHON'
import sys

name, path = sys.argv[1:3]
edits = {
    # A CMD write completes on the first snapshot after its answer, whatever that snapshot carries
    "fresh_without_count": [(
        "    wire fresh          = (request_kind != KIND_CMD) | response_error_p | (status_count_p == expected_count);",
        "    wire fresh          = 1'b1;")],
    # Two more pclk flops on the STATUS request hold the snapshot from before the resets until the
    # 9th edge, so a first answer whose count meets the held one completes before a fresh round
    "status_request_late": [(
        """        .data_in  (snapshot_request_f),
        .data_out (snapshot_request_p)
    );
""",
        """        .data_in  (snapshot_request_f),
        .data_out (snapshot_request_early)
    );

    wte_sync u_sync_snapshot_request_late (
        .clk      (ck_p),
        .data_in  (snapshot_request_early),
        .data_out (snapshot_request_p)
    );
"""), (
        "    wire snapshot_request_p;\n",
        "    wire snapshot_request_p;\n    wire snapshot_request_early;\n")],
}
text = open(path).read()
for old, new in edits[name]:
    if text.count(old) != 1:
        sys.exit(f"FAIL {name}: the edited text is not where expected in {path}")
    text = text.replace(old, new)
open(path, "w").write(text)
PYTHON
}

run_faults
