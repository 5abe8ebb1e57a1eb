#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=${OUT:-build/tb/mutant_reset_snapshot}
mkdir -p "$out"
status=0

# Proves with ABC's pdr that pclk never takes a status snapshot that changed in the ck_f period
# before its edge. apb_presetn is free, rst_n is held high or free as the third argument says,
# and pclk edges are at least 4 ck_f edges apart.
check() {
    local label=$1
    local regs=$2
    local reset=$3
    local work=$out/${label}_$reset
    rm -rf "$work"
    mkdir -p "$work"

    yosys -q -l "$work/build.log" -p "
read_verilog -formal tests/cases/initial_step.v tests/cases/bank_clock_ratio.v tests/cases/mutant_reset_stability.v
read_slang --compat vcs --top mutant_reset_snapshot_view -G RESET_FREE=$([ "$reset" = free ] && echo 1 || echo 0) $regs rtl/wte_clock_gate.v rtl/wte_sync.v tests/cases/icg_model.v tests/cases/mutant_reset_snapshot_view.sv
hierarchy -top mutant_reset_snapshot_view
proc
flatten
clk2fflogic
opt_merge
opt_clean
select -assert-count 1 t:\$assert
write_rtlil $work/view.il
chformal -assume -early
opt -fast -keepdc
techmap
opt -fast -keepdc
setundef -zero
aigmap
opt_clean
dffunmap
write_aiger -zinit -ywmap $work/view.ywmap.json $work/view.aig
" > "$work/build.out" 2>&1 || { echo "FAIL $label snapshot stability, rst_n $reset: build failed, see $work/build.log"; status=1; return; }

    timeout 600 yosys-abc -c "read_aiger $work/view.aig; fold; strash; pdr -T 500; write_cex -a $work/counterexample.aiw" > "$work/pdr.log" 2>&1
    if grep -q "Property proved" "$work/pdr.log"; then
        echo "PASS $label snapshot stability, rst_n $reset: proven by pdr"
        return
    fi
    frame=$(grep -o 'was asserted in frame [0-9]*' "$work/pdr.log" | tr -dc '0-9')
    if [ -z "$frame" ]; then
        echo "FAIL $label snapshot stability, rst_n $reset: pdr did not finish, see $work/pdr.log"
        status=1
        return
    fi
    yosys-witness aiw2yw "$work/counterexample.aiw" "$work/view.ywmap.json" "$work/counterexample.yw" > "$work/witness.log" 2>&1
    yosys -q -p "read_rtlil $work/view.il; sim -r $work/counterexample.yw -vcd $work/counterexample.vcd" > "$work/replay.log" 2>&1
    echo "FAIL $label snapshot stability, rst_n $reset: counterexample at step $((frame + 1)), see $work/counterexample.vcd"
    status=1
}

# An edited copy of wte_apb_regs.v may be given, with RESET=free for rst_n free. Otherwise the
# original and mutant 23, whose snapshot_acknowledge_p resets to 1, are checked with rst_n held
# and with rst_n free. The old snapshot request, which rst_f cleared, fails with rst_n free and is
# the bad input in tests/cases/mutant_reset_fault.sh.
if [ $# -gt 0 ]; then
    check "$(basename "$1" .v)" "$1" "${RESET:-held}"
    exit $status
fi

mutant=$out/wte_apb_regs_23.v
sed 's/            snapshot_acknowledge_p <= 1'"'"'b0;/            snapshot_acknowledge_p <= 1'"'"'b1;/' rtl/wte_apb_regs.v > "$mutant"
if cmp -s rtl/wte_apb_regs.v "$mutant"; then
    echo "FAIL acknowledge mutant snapshot stability: the mutation did not apply"
    exit 1
fi

for reset in held free; do
    check original rtl/wte_apb_regs.v $reset
    check acknowledge_mutant "$mutant" $reset
done
exit $status
