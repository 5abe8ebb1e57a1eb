#!/usr/bin/env bash
# The bench on the RTL with status_primed dropped from the interrupt, so the first status round
# after apb_presetn can set IRQ_STATUS from the snapshot it reloads: irq_reload must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/irq-reload-fault}
copy=$work/source
out=$work/bench

rm -rf "${work:?}"
mkdir -p "$copy"
cp -r rtl tb design.json "$copy" || { echo "FAIL irq_reload_fault: the sources could not be copied"; exit 1; }
sed -i "s,\"\(rtl\|tb\)/,\"$copy/\1/," "$copy/design.json"

# The main bench runs irq_reload after irq_access. Here it has a run of its own.
python3 - "$copy/design.json" <<'PYTHON'
import json
import sys

path = sys.argv[1]
design = json.load(open(path))
design["bench"]["plusargs"] = ["+test=irq_reload"]
json.dump(design, open(path, "w"), indent=2)
PYTHON
[ $? -eq 0 ] || exit 1

python3 - "$copy/rtl/wte_apb_regs.v" <<'PYTHON'
import sys

path = sys.argv[1]
text = open(path).read()
old = "wire command_ended = take_snapshot & status_primed & snapshot_f[42];"
new = "wire command_ended = take_snapshot & snapshot_f[42];"
if text.count(old) != 1:
    sys.exit(f"FAIL irq_reload_fault: the interrupt term is not where expected in {path}")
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
    sys.exit(f"FAIL irq_reload_fault: no bench items in {sys.argv[1]} ({error})")
runs = {item["name"]: item for item in items if item["name"].startswith("run/")}
run = "run/test=irq_reload"
if run not in runs:
    sys.exit("FAIL irq_reload_fault: no irq_reload run")
if runs[run]["status"] == "pass":
    sys.exit("FAIL irq_reload_fault: irq_reload passed")
if "unknown test" in runs[run]["text"]:
    sys.exit("FAIL irq_reload_fault: the bench has no test irq_reload")
print(f"PASS irq_reload_fault: {runs[run]['text'].split('; see ')[0]}")
PYTHON
