#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
odb=${1:?usage: eco_trim_fault.sh ROUTED_ODB [NET LOAD]}
work=${WORK:-build/eco-trim-fault}
mkdir -p "$work"

# The defaults are a net and load of release 1.3's database that the functional ECO trims
ODB=$odb NET=${2:-net10271} LOAD=${3:-_79031_/A} \
    openroad -exit -no_init tests/cases/eco_trim_fault.tcl > "$work/result.txt" 2>&1
grep "^\(PASS\|FAIL\)" "$work/result.txt"
if [ "$(grep -c '^PASS' "$work/result.txt")" -ne 3 ] || grep -q '^FAIL' "$work/result.txt"; then
    echo "FAIL eco trim check: see $work/result.txt"
    exit 1
fi
