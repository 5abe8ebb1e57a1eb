#!/usr/bin/env bash
# The bench on the RTL with the old snapshot request put back, which rst_f clears and
# capture_snapshot toggles: exactly the runs in expected below must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/status-reset-fault}
copy=$work/source
out=$work/bench

rm -rf "${work:?}"
mkdir -p "$copy"
cp -r rtl tb design.json "$copy" || { echo "FAIL old_request: the sources could not be copied"; exit 1; }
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
new = """        snapshot_request_f <= ~snapshot_acknowledge_f;
"""
old = """        if (rst_f) begin
            snapshot_request_f <= 1'b0;
        end else if (capture_snapshot) begin
            snapshot_request_f <= ~snapshot_request_f;
        end
"""
if text.count(new) != 1:
    sys.exit(f"FAIL old_request: the snapshot request is not where expected in {path}")
open(path, "w").write(text.replace(new, old))
PYTHON
[ $? -eq 0 ] || exit 1

signoff run signoff/wte.toml -D source="$copy" --only bench --out "$out" > "$work/bench.log" 2>&1
python3 - "$out/report.json" <<'PYTHON'
import json
import sys

try:
    items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"FAIL old_request: no bench items in {sys.argv[1]} ({error})")
runs = {item["name"]: item for item in items if item["name"].startswith("run/")}
failed = sorted(name for name, item in runs.items() if item["status"] != "pass")
# rst_f holds the request low, so no round runs while rst_n is low and reset_both_apb_first reads the old STATUS too
expected = ["run/test=reset_both_apb_first", "run/test=reset_status"]
for name in expected:
    if name not in runs:
        sys.exit(f"FAIL old_request: no {name} run")
if failed != expected:
    sys.exit(f"FAIL old_request: expected {', '.join(expected)} to fail, failed: {', '.join(failed) or 'none'}")
for name in expected:
    print(f"PASS old_request: {name}: {runs[name]['text'].split(', after:')[0]}")
PYTHON
