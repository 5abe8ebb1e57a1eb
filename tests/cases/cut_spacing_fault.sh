#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
before=${1:?usage: cut_spacing_fault.sh BEFORE_ODB}
work=$(realpath -m "${WORK:-build/cut-spacing-fault}")
mkdir -p "$work"
rm -f "$work"/*

# BAD INPUT
# One V1 blockage, so that the clear step has one to take out
echo "0 0 100 100" > "$work/held.blockages"
WTE_IN=$before WTE_OUT=$work/bad.odb openroad -exit -no_init -python /dev/stdin > "$work/setup.txt" 2>&1 <<'PY'
import os
import odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(os.environ["WTE_IN"])
block = design.getBlock()
odb.dbObstruction_create(block, block.getDataBase().getTech().findLayer("V1"), 0, 0, 100, 100)
design.writeDb(os.environ["WTE_OUT"])
PY
if [ ! -s "$work/bad.odb" ]; then
    echo "FAIL cut spacing check: the bad database was not written, see $work/setup.txt"
    exit 1
fi

# CHECK
WTE_CUT_MODE=clear WTE_CUT_IN=$work/bad.odb WTE_ECO_HELD=$work/held \
    openroad -exit -no_init flow/eco_cut_spacing.tcl > "$work/result.txt" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "FLW-1054" "$work/result.txt"; then
    echo "PASS cut spacing check stops on a close cut: $(grep -o 'cut spacing: [0-9]* nets still have.*' "$work/result.txt")"
else
    echo "FAIL cut spacing check: exit $status and no FLW-1054 on a database with close cuts, see $work/result.txt"
    exit 1
fi
