#!/usr/bin/env bash
# The ECO's bench on the ECO's RTL with the snapshot acknowledge also held low by the core refusal
# flag, which stops the STATUS rounds until after the release of rst_n: reset_both_apb_first must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
source=build/eco/source
copy=build/eco/hold_fault
out=build/eco/hold_fault_bench

if [ ! -f "$source/design.json" ]; then
    echo "FAIL hold_fault: $source is missing, run make eco-source"
    exit 1
fi
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$source/rtl" "$source/tb" "$copy"
sed "s,\"$source/,\"$copy/," "$source/design.json" > "$copy/design.json"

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

signoff run signoff/wte_eco.toml -D source="$copy" --only bench --out "$out" > "$out.log" 2>&1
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
print(f"PASS hold_fault: {runs[run]['text'].split(', after:')[0]} (failed: {', '.join(failed)})")
PYTHON
