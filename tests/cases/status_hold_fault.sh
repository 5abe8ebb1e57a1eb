#!/usr/bin/env bash
# The bench on the RTL with the snapshot acknowledge also held low by the core refusal flag, which
# stops the STATUS rounds until after the release of rst_n: reset_both_apb_first must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/status-hold-fault}
copy=$work/source
out=$work/bench

rm -rf "${work:?}"
mkdir -p "$copy"
cp -r rtl tb design.json "$copy" || { echo "FAIL hold_fault: the sources could not be copied"; exit 1; }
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
old = """        if (rst_p) begin
            snapshot_acknowledge_p <= 1'b0;
"""
new = """        if (rst_p | core_refuse_p) begin
            snapshot_acknowledge_p <= 1'b0;
"""
if text.count(old) != 1:
    sys.exit(f"FAIL hold_fault: the acknowledge reset is not where expected in {path}")
open(path, "w").write(text.replace(old, new))
PYTHON
[ $? -eq 0 ] || exit 1

signoff run signoff/wte.toml -D source="$copy" --only bench --out "$out" > "$work/bench.log" 2>&1
python3 - "$out/report.json" <<'PYTHON'
import json
import sys

try:
    items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"FAIL hold_fault: no bench items in {sys.argv[1]} ({error})")
runs = {item["name"]: item for item in items if item["name"].startswith("run/")}
failed = sorted(name for name, item in runs.items() if item["status"] != "pass")
run = "run/test=reset_both_apb_first"
if run not in runs:
    sys.exit("FAIL hold_fault: no reset_both_apb_first run")
if run not in failed:
    sys.exit(f"FAIL hold_fault: reset_both_apb_first passed, failed: {', '.join(failed) or 'none'}")
if "unknown test" in runs[run]["text"]:
    sys.exit("FAIL hold_fault: the bench has no test reset_both_apb_first")
print(f"PASS hold_fault: {runs[run]['text'].split(', after:')[0]} (failed: {', '.join(failed)})")
PYTHON
