#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# CORES
# signoff and the simulators size their worker pools from the CPUs that they may run on, so the
# whole run is pinned to CI_CORES of them. The flow is the longest chain and takes all of them
# as THREADS. The other steps run beside it, at most CI_LANES at once and at nice 10, so that
# they take what the flow leaves idle.
CI_CORES=${CI_CORES:-6}
CI_LANES=${CI_LANES:-4}
if [ "${CI_PINNED:-}" != "$CI_CORES" ]; then
    cpus=$(python3 -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))' "$CI_CORES")
    CI_PINNED=$CI_CORES exec taskset -c "$cpus" scripts/ci.sh "$@"
fi

# STEP COMMANDS
verdict() {
    tail -n 1 "$1" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

signoff_function() {
    signoff run signoff/wte.toml --only "$CI_FUNCTION_CHECKS" --out build/ci/function | tee build/ci/function.log
    verdict build/ci/function.log
}

signoff_early() {
    signoff run signoff/wte.toml --early "$(make -s print-placed-odb)" --out build/ci/early | tee build/ci/early.log
    verdict build/ci/early.log
}

reset_retime() {
    openroad -python -exit -no_init scripts/reset_retime.py "$(make -s print-placed-odb)"
}

reset_retime_fault() {
    WORK=build/ci/reset_retime_fault tests/cases/reset_retime_fault.sh "$(make -s print-placed-odb)"
}

CI_FUNCTION_CHECKS=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# STEPS
# In the order of the report, each with the name of its log and its command
names=()
logs=()
commands=()
step() {
    names+=("$1")
    logs+=("$2")
    shift 2
    commands+=("$*")
}

step "reference model" model python3 -m unittest discover -s model
step "signoff $CI_FUNCTION_CHECKS" function signoff_function
step "STATUS reset run, bad input" status_reset_fault tests/cases/status_reset_fault.sh
step "both-reset run, core first, bad input" status_sync_fault tests/cases/status_sync_fault.sh
step "both-reset run, apb first, bad input" status_hold_fault tests/cases/status_hold_fault.sh
step "flow through global placement" flow make ci-flow THREADS="$CI_CORES"
step "signoff early" early signoff_early
step "floorplan and scan targets" floorplan make check-floorplan
step "reset synchronizers retimed" reset_retime reset_retime
step "reset synchronizers retimed, bad inputs" reset_retime_fault reset_retime_fault
step "SRAM enables in shift" sram_shift scripts/sram_shift_proof.sh
step "SRAM enables in shift, bad inputs" sram_shift_fault tests/cases/sram_shift_fault.sh
step "eye-map access checker" map_check scripts/map_check.sh
step "eye-map access checker, bad inputs" map_fault tests/cases/map_outstanding_fault.sh
step "mutant 106 equivalence" prdata_equiv scripts/mutant_prdata_equiv.sh
step "mutant 106 equivalence, bad inputs" prdata_fault tests/cases/mutant_prdata_fault.sh
step "mutant 101 equivalence" bank_equiv scripts/mutant_bank_equiv.sh
step "mutant 101 equivalence, bad inputs" bank_fault tests/cases/mutant_bank_fault.sh
step "snapshot stability, rst_n held and free" snapshot scripts/mutant_reset_snapshot.sh
step "snapshot stability, bad inputs" snapshot_fault tests/cases/mutant_reset_fault.sh
step "mutant 9 early release" reset_sync_equiv scripts/mutant_reset_sync_equiv.sh
step "mutant 9 early release, bad inputs" reset_sync_fault tests/cases/mutant_reset_sync_fault.sh
step "interrupt run after apb_presetn, bad input" irq_reload_fault tests/cases/irq_reload_fault.sh
step "early access after both resets, bad inputs" reset_both_early_fault tests/cases/reset_both_early_fault.sh
step "CMD write after both resets, bad inputs" reset_both_cmd_fault tests/cases/reset_both_cmd_fault.sh
step "IRQ_STATUS after power-up" irq_power_up scripts/irq_power_up_proof.sh
step "IRQ_STATUS after power-up, bad inputs" irq_power_up_fault tests/cases/irq_power_up_fault.sh
step "cmd_valid after rst_n, late synchronizers" cmd_valid_reset scripts/cmd_valid_reset_proof.sh
step "cmd_valid after rst_n, bad inputs" cmd_valid_reset_fault tests/cases/cmd_valid_reset_fault.sh

# LANES
# The flow lane runs the steps that read or write build/flow, one after the other. The
# pool starts the longest steps first, and its steps write folders of their own.
flow_lane=(flow early floorplan reset_retime reset_retime_fault)
pool_lane=(function reset_both_early_fault reset_both_cmd_fault irq_reload_fault reset_sync_fault prdata_fault
           bank_equiv bank_fault status_sync_fault status_hold_fault status_reset_fault map_fault map_check
           reset_sync_equiv prdata_equiv snapshot sram_shift_fault snapshot_fault sram_shift irq_power_up_fault
           irq_power_up cmd_valid_reset_fault cmd_valid_reset model)

steps=build/ci/steps
rm -rf "$steps"
mkdir -p "$steps"

run() {
    local index
    for index in "${!logs[@]}"; do
        [ "${logs[$index]}" = "$1" ] && break
    done
    local start=$SECONDS
    ${commands[$index]} > "$steps/$1.log" 2>&1
    echo "$? $((SECONDS - start)) $SECONDS" > "$steps/$1.result"
}

pool() {
    renice -n 10 -p "$BASHPID" > /dev/null
    local log
    for log in "$@"; do
        while [ "$(jobs -rp | wc -l)" -ge "$CI_LANES" ]; do
            wait -n
        done
        run "$log" &
    done
    wait
}

(for log in "${flow_lane[@]}"; do run "$log"; done) &
flow_pid=$!
pool "${pool_lane[@]}" &
pool_pid=$!

# REPORT
# A step whose lane ended without its result fails.
passed=0
failed=0
failures=()
for index in "${!names[@]}"; do
    name=${names[$index]}
    result=$steps/${logs[$index]}.result
    while [ ! -f "$result" ] && { kill -0 "$flow_pid" || kill -0 "$pool_pid"; } 2>/dev/null; do
        sleep 2
    done
    echo "=== $name"
    cat "$steps/${logs[$index]}.log" 2>/dev/null
    if [ -f "$result" ]; then
        read -r status seconds finish < "$result"
        timing="$seconds s, done at $finish s"
    else
        status=missing
        timing="no result"
    fi
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($timing)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($timing)"
    fi
done
wait

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
