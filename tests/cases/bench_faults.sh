# Sourced by the bad-input scripts of single bench runs. The caller sets work, run, the faults
# array (name, file, part of the failure text) and an edit function that breaks one RTL copy.

judge() {
    python3 - "$@" <<'PYTHON'
import json
import sys

name, report, run, expected = sys.argv[1:5]
try:
    items = json.load(open(report))["checks"]["bench"]["items"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"FAIL {name}: no bench items in {report} ({error})")
runs = {item["name"]: item for item in items if item["name"].startswith("run/")}
if f"run/test={run}" not in runs:
    sys.exit(f"FAIL {name}: no {run} run")
item = runs[f"run/test={run}"]
text = item["text"]
if item["status"] == "pass":
    sys.exit(f"FAIL {name}: {run} passed")
if "unknown test" in text:
    sys.exit(f"FAIL {name}: the bench has no test {run}")

# The report cuts the failure text short, so the check is named from the first failure in the run's log
try:
    log = open(text.split("; see ")[1].strip()).read().splitlines()
except (IndexError, OSError) as error:
    sys.exit(f"FAIL {name}: no log of {run} ({error})")
failures = [line for line in log if line.startswith("BENCH FAIL")]
if not failures or expected not in failures[0]:
    sys.exit(f"FAIL {name}: {run} failed elsewhere: {failures[0] if failures else text}")
print(f"PASS {name}: {failures[0]}")
PYTHON
}

# The main bench may chain the run inside another. Each copy gives it a run of its own.
run_faults() {
    local failed=0 fault name file expected copy
    rm -rf "${work:?}"
    mkdir -p "$work"
    for fault in "${faults[@]}"; do
        read -r name file expected <<< "$fault"
        copy=$work/$name/source
        mkdir -p "$copy"
        if ! cp -r rtl tb design.json "$copy"; then
            echo "FAIL $name: the sources could not be copied"
            failed=1
            continue
        fi
        sed -i "s,\"\(rtl\|tb\)/,\"$copy/\1/," "$copy/design.json"
        python3 - "$copy/design.json" "$run" <<'PYTHON'
import json
import sys

path, run = sys.argv[1:3]
design = json.load(open(path))
design["bench"]["plusargs"] = [f"+test={run}"]
json.dump(design, open(path, "w"), indent=2)
PYTHON
        if [ $? -ne 0 ] || ! edit "$name" "$copy/rtl/$file"; then
            failed=1
            continue
        fi

        signoff run signoff/wte.toml -D source="$copy" --only bench --out "$work/$name/bench" > "$work/$name/bench.log" 2>&1
        judge "$name" "$work/$name/bench/report.json" "$run" "$expected" || failed=1
    done
    return $failed
}
