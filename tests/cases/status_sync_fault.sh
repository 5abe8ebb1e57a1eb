#!/usr/bin/env bash
# The bench on the RTL with two more pclk flops on the STATUS request, which stretch the stale
# window after apb_presetn by two edges: reset_both_core_first must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/status-sync-fault}
copy=$work/source
out=$work/bench

rm -rf "${work:?}"
mkdir -p "$copy"
cp -r rtl tb design.json "$copy" || { echo "FAIL sync_fault: the sources could not be copied"; exit 1; }
sed -i "s,\"\(rtl\|tb\)/,\"$copy/\1/," "$copy/design.json"

# The main bench runs the three STATUS tests in one run (status_resets). Here each has a run of
# its own, so that the report names the test that failed.
python3 - "$copy/design.json" <<'PYTHON'
import json
import sys

path = sys.argv[1]
design = json.load(open(path))
design["bench"]["plusargs"] = ["+test=reset_status", "+test=reset_both_apb_first", "+test=reset_both_core_first"]
json.dump(design, open(path, "w"), indent=2)
PYTHON
[ $? -eq 0 ] || exit 1

python3 - "$copy/rtl/wte_apb_regs.v" <<'PYTHON'
import sys

path = sys.argv[1]
text = open(path).read()
old = """        .data_in  (snapshot_request_f),
        .data_out (snapshot_request_p)
    );
"""
new = """        .data_in  (snapshot_request_f),
        .data_out (snapshot_request_early)
    );

    wte_sync u_sync_snapshot_request_late (
        .clk      (ck_p),
        .data_in  (snapshot_request_early),
        .data_out (snapshot_request_p)
    );
"""
declaration = "    wire snapshot_request_p;\n"
if text.count(old) != 1 or text.count(declaration) != 1:
    sys.exit(f"FAIL sync_fault: the request synchronizer is not where expected in {path}")
text = text.replace(old, new).replace(declaration, declaration + "    wire snapshot_request_early;\n")
open(path, "w").write(text)
PYTHON
[ $? -eq 0 ] || exit 1

signoff run signoff/wte.toml -D source="$copy" --only bench --out "$out" > "$work/bench.log" 2>&1
python3 - "$out/report.json" <<'PYTHON'
import json
import sys

try:
    items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"FAIL sync_fault: no bench items in {sys.argv[1]} ({error})")
runs = {item["name"]: item for item in items if item["name"].startswith("run/")}
failed = sorted(name for name, item in runs.items() if item["status"] != "pass")
run = "run/test=reset_both_core_first"
if run not in runs:
    sys.exit("FAIL sync_fault: no reset_both_core_first run")
if run not in failed:
    sys.exit(f"FAIL sync_fault: reset_both_core_first passed, failed: {', '.join(failed) or 'none'}")
if "unknown test" in runs[run]["text"]:
    sys.exit("FAIL sync_fault: the bench has no test reset_both_core_first")
print(f"PASS sync_fault: {runs[run]['text'].split(', after:')[0]} (failed: {', '.join(failed)})")
PYTHON
