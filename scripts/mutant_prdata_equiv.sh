#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=${OUT:-build/tb/mutant_prdata}
mkdir -p "$out"

# MUTANT
# An edited copy of wte_apb_regs.v may be given instead of mutant 106, whose finish lacks its fresh term
mutant=${1:-}
label=$(basename "${mutant:-finish mutant}" .v)
if [ -z "$mutant" ]; then
    mutant=$out/wte_apb_regs_106.v
    sed 's/    wire finish         = (state == STATE_FINISH) & ~core_refuse_p & fresh;/    wire finish         = (state == STATE_FINISH) \& ~core_refuse_p;/' \
        rtl/wte_apb_regs.v > "$mutant"
fi
if cmp -s rtl/wte_apb_regs.v "$mutant"; then
    echo "FAIL $label equivalence: the mutation did not apply"
    exit 1
fi
sed 's/^module wte_apb_regs /module wte_apb_regs_mutant /' "$mutant" > "$out/mutant.v"
grep -q "^module wte_apb_regs_mutant " "$out/mutant.v" || { echo "FAIL $label equivalence: no module wte_apb_regs in $mutant"; exit 1; }

# PROOF
# The view asserts equal registers and outputs, apb_pready high only in RESPOND, and equal
# apb_prdata while apb_pready is high. sat proves them together by induction of length 1,
# so the invariant is proven and not assumed. Both clocks are free inputs after clk2fflogic.
files="rtl/wte_apb_regs.v $out/mutant.v rtl/wte_clock_gate.v rtl/wte_sync.v tests/cases/icg_model.v tests/cases/apb_regs_view.sv"
rm -f "$out"/*.log "$out/counterexample.vcd"
timeout 600 yosys -q -l "$out/proof.log" -p "
read_verilog -formal tests/cases/initial_step.v
read_slang --compat vcs --top apb_regs_view $files
hierarchy -top apb_regs_view
proc
flatten
clk2fflogic
opt_clean
select -assert-count 7 t:\$assert
select -assert-count 3 t:\$assume
write_rtlil $out/view.il
sat -tempinduct -prove-asserts -set-assumes -maxsteps 1 -timeout 300 -dump_vcd $out/counterexample.vcd -verify
" > "$out/yosys.out" 2>&1
status=$?

if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$out/proof.log"; then
    echo "PASS $label equivalence: 7 asserts proven by induction of length 1"
    exit 0
fi
if grep -q "model found for base case: FAIL!" "$out/proof.log"; then
    echo "FAIL $label equivalence: counterexample at step 1, see $out/counterexample.vcd"
    exit 1
fi
if ! grep -q "Induction step failed" "$out/proof.log"; then
    echo "FAIL $label equivalence: proof did not finish, see $out/proof.log"
    grep -m3 -E "ERROR|TIMEOUT" "$out/yosys.out" "$out/proof.log"
    exit 1
fi

# COUNTEREXAMPLE
# The induction failed, so look for a trace from an equal start that breaks an assert
timeout 600 yosys -q -l "$out/search.log" -p "
read_rtlil $out/view.il
sat -tempinduct -tempinduct-baseonly -prove-asserts -set-assumes -maxsteps 6 -timeout 300 -dump_vcd $out/counterexample.vcd
" > "$out/search.out" 2>&1

if grep -q "model found for base case: FAIL!" "$out/search.log"; then
    step=$(grep -o '^\[base case [0-9]*\]' "$out/search.log" | tail -1 | tr -dc '0-9')
    echo "FAIL $label equivalence: counterexample at step $step, see $out/counterexample.vcd"
else
    echo "FAIL $label equivalence: induction of length 1 fails and no counterexample within 6 steps"
fi
exit 1
