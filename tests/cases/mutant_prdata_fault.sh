#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${WORK:-build/mutant-prdata-fault}
status=0

fault() {
    local name=$1
    local from=$2
    local to=$3
    rm -rf "${work:?}/$name"
    mkdir -p "$work/$name"
    sed "s/$from/$to/" rtl/wte_apb_regs.v > "$work/$name/$name.v"
    if cmp -s rtl/wte_apb_regs.v "$work/$name/$name.v"; then
        echo "FAIL $name: the edit did not apply"
        status=1
    elif OUT="$work/$name" scripts/mutant_prdata_equiv.sh "$work/$name/$name.v" > "$work/$name/result.txt" 2>&1; then
        echo "FAIL $name: the proof passed on a bad input"
        status=1
    elif grep -q "counterexample at step" "$work/$name/result.txt"; then
        echo "PASS $name: $(grep -o 'counterexample at step [0-9]*' "$work/$name/result.txt")"
    else
        echo "FAIL $name: no counterexample, $(head -1 "$work/$name/result.txt")"
        status=1
    fi
}

# A refused core access still steps the pattern or map index, which INDEX reads show
fault finish_refused "(state == STATE_FINISH) & ~core_refuse_p & fresh;" "(state == STATE_FINISH) \& fresh;"
# A refused PAT_DATA read returns the read buffer instead of 0
fault refused_read "(setup_error | apb_pwrite) ? 32'd0 : register_value" "apb_pwrite ? 32'd0 : register_value"

exit $status
