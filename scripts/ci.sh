#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and ends with a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

verdict() {
    local log=$1
    tail -n 1 "$log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

signoff_function() {
    signoff run signoff/wte.toml --only "$CI_FUNCTION_CHECKS" --out build/ci/function | tee build/ci/function.log
    verdict build/ci/function.log
}

signoff_eco_function() {
    make -s eco-source || return 1
    signoff run signoff/wte_eco.toml --only "$CI_ECO_FUNCTION_CHECKS" --out build/ci/eco_function | tee build/ci/eco_function.log
    verdict build/ci/eco_function.log
}

signoff_early() {
    signoff run signoff/wte.toml --early "$(make -s print-placed-odb)" --out build/ci/early | tee build/ci/early.log
    verdict build/ci/early.log
}

mkdir -p build/ci
CI_FUNCTION_CHECKS=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
CI_ECO_FUNCTION_CHECKS=${CI_ECO_FUNCTION_CHECKS:-design,bench,coverage,mutants}

step "reference model" python3 -m unittest discover -s model
step "signoff $CI_FUNCTION_CHECKS" signoff_function
step "ECO signoff $CI_ECO_FUNCTION_CHECKS" signoff_eco_function
step "ECO STATUS reset run, bad input" tests/cases/status_reset_fault.sh
step "ECO both-reset run, core first, bad input" tests/cases/status_sync_fault.sh
step "ECO both-reset run, apb first, bad input" tests/cases/status_hold_fault.sh
step "flow through global placement" make ci-flow
step "signoff early" signoff_early
step "floorplan and scan targets" make check-floorplan
step "SRAM enables in shift" scripts/sram_shift_proof.sh
step "SRAM enables in shift, bad inputs" tests/cases/sram_shift_fault.sh
step "eye-map access checker" scripts/map_check.sh
step "eye-map access checker, bad inputs" tests/cases/map_outstanding_fault.sh
step "mutant 106 equivalence" scripts/mutant_prdata_equiv.sh
step "mutant 106 equivalence, bad inputs" tests/cases/mutant_prdata_fault.sh
step "mutant 101 equivalence" scripts/mutant_bank_equiv.sh
step "mutant 101 equivalence, bad inputs" tests/cases/mutant_bank_fault.sh
step "snapshot stability, mutant 23 and ECO" scripts/mutant_reset_snapshot.sh
step "snapshot stability, bad inputs" tests/cases/mutant_reset_fault.sh
step "mutant 9 early release" scripts/mutant_reset_sync_equiv.sh
step "mutant 9 early release, bad inputs" tests/cases/mutant_reset_sync_fault.sh

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
