#!/usr/bin/env bash
# Bypasses the flop after the ck_f and then the pclk reset synchronizer in copies of the database,
# so that each synchronizer drives its logic directly, and passes only if scripts/reset_retime.py
# fails on that synchronizer.
set -uo pipefail
cd "$(dirname "$0")/../.."
odb=${1:?usage: reset_retime_fault.sh ODB}
work=${WORK:-build/checks/reset_retime_fault}
[ -f "$odb" ] || { echo "FAIL reset retime fault: no database $odb"; exit 1; }
mkdir -p "$work"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

failed=0
for case in rst_f:u_reset_f rst_p:u_reset_p; do
    register=${case%%:*}
    synchronizer=u_clock_reset.${case#*:}
    rm -f "$work/$register.odb"

    if ! openroad -python -exit -no_init tests/cases/reset_retime_bypass.py "$odb" "$register" "$work/$register.odb" \
        > "$work/$register.edit.txt" 2>&1 || [ ! -s "$work/$register.odb" ]; then
        echo "FAIL $register bypassed: the edit did not apply, $(grep -m1 '^bypass\|Error' "$work/$register.edit.txt")"
        failed=1
        continue
    fi

    openroad -python -exit -no_init scripts/reset_retime.py "$work/$register.odb" > "$work/$register.txt" 2>&1
    status=$?
    line=$(grep -m1 "^FAIL reset retime: $synchronizer from .*, drives [0-9]" "$work/$register.txt")
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        echo "PASS $register bypassed: ${line#FAIL reset retime: }"
    else
        echo "FAIL $register bypassed: the check did not fail on $synchronizer, exit $status," \
            "$(grep -m1 '^\(PASS\|FAIL\) reset retime' "$work/$register.txt")"
        failed=1
    fi
done
exit $failed
