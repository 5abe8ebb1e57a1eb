#!/usr/bin/env bash
# The ECO's bench on the release 1.1 RTL: reset_status must fail and every other run must pass.
set -uo pipefail
cd "$(dirname "$0")/../.."
source=build/eco/source
copy=build/eco/frozen_rtl
out=build/eco/frozen_rtl_bench

if [ ! -f "$source/design.json" ]; then
    echo "FAIL frozen_rtl: $source is missing, run make eco-source"
    exit 1
fi
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$source/tb" "$copy"
sed "s,\"$source/,\"$copy/," "$source/design.json" > "$copy/design.json"

signoff run signoff/wte_eco.toml -D source="$copy" --only bench --out "$out" > "$out.log" 2>&1
python3 - "$out/report.json" <<'PYTHON'
import json
import sys

try:
    items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"FAIL frozen_rtl: no bench items in {sys.argv[1]} ({error})")
runs = {item["name"]: item for item in items if item["name"].startswith("run/")}
failed = sorted(name for name, item in runs.items() if item["status"] != "pass")
expected = ["run/test=reset_status"]
for name in expected:
    if name not in runs:
        sys.exit(f"FAIL frozen_rtl: no {name} run")
if failed != expected:
    sys.exit(f"FAIL frozen_rtl: expected only reset_status to fail, failed: {', '.join(failed) or 'none'}")
for name in expected:
    print(f"PASS frozen_rtl: {runs[name]['text'].split(', after:')[0]}")
PYTHON
