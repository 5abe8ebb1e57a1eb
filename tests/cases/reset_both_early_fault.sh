#!/usr/bin/env bash
# The bench on five copies of the RTL, each with one fault in how an access set up while rst_p is
# high waits and is refused or served: reset_both_early_access must fail on each, at the check
# named below.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/reset-both-early-fault}
run=reset_both_early_access
source tests/cases/bench_faults.sh

# BAD INPUTS
# name, file, and the part of the failure text that names the check
faults=(
    "setup_phase_only wte_apb_regs.v not complete"
    "refusal_not_decoded wte_apb_regs.v served with the refusal window of rst_n standing"
    "refusal_held wte_clock_reset.v refused outside the refusal window"
    "reset_unretimed wte_clock_reset.v expected after a decode"
    "reset_late wte_clock_reset.v so decoded on edge"
)

edit() {
    python3 - "$@" <<'PYTHON'
import sys

name, path = sys.argv[1:3]
edits = {
    # The access phase no longer decodes, so an access set up before the end of rst_p is never taken
    "setup_phase_only": (
        "wire setup = apb_psel & (state == STATE_IDLE);",
        "wire setup = apb_psel & ~apb_penable & (state == STATE_IDLE);"),
    # Core accesses go to LAUNCH inside the rst_n window, and a staging write is served
    "refusal_not_decoded": (
        """    wire core_refused = (select_cmd & apb_pwrite & core_refuse_p)
                      | (select_pat_data & (core_refuse_p | stream_running))
                      | (select_map_data & (core_refuse_p | (apb_pwrite & map_locked)));""",
        """    wire core_refused = (select_pat_data & stream_running)
                      | (select_map_data & apb_pwrite & map_locked);"""),
    # Two more flops on the refusal flag hold the window to the 5th edge after the release of rst_n
    "refusal_held": (
        """        .data_in  (core_reset_flag),
        .data_out (core_refuse_p)
    );
""",
        """        .data_in  (core_reset_flag),
        .data_out (core_refuse_early)
    );

    wire core_refuse_early;

    wte_sync u_sync_refuse_late (
        .clk      (ck_p),
        .data_in  (core_refuse_early),
        .data_out (core_refuse_p)
    );
"""),
    # rst_p straight from the synchronizer ends one edge early
    "reset_unretimed": (
        """    always @(posedge ck_p) begin
        rst_p <= rst_p_async;
    end
""",
        """    always @(*) begin
        rst_p = rst_p_async;
    end
"""),
    # Two more flops after the synchronizer end rst_p two edges late
    "reset_late": (
        """    always @(posedge ck_p) begin
        rst_p <= rst_p_async;
    end
""",
        """    reg rst_p_late_1;
    reg rst_p_late_2;

    always @(posedge ck_p) begin
        rst_p_late_1 <= rst_p_async;
        rst_p_late_2 <= rst_p_late_1;
        rst_p <= rst_p_late_2;
    end
"""),
}
old, new = edits[name]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"FAIL {name}: the edited text is not where expected in {path}")
open(path, "w").write(text.replace(old, new))
PYTHON
}

run_faults
