#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=${OUT:-build/tb/irq_power_up}
mkdir -p "$out"

# Proves with ABC's pdr that IRQ_STATUS stays 0 after power-up while no command ends. Every
# register starts free, both resets are low at the start and rise once in either order, and
# pclk edges are at least 4 ck_f edges apart. An edited copy of wte_apb_regs.v may be given.
regs=${1:-rtl/wte_apb_regs.v}
label=$(basename "${1:-original}" .v)
rm -f "$out"/*.log "$out"/*.out "$out"/counterexample.*

yosys -q -l "$out/build.log" -p "
read_verilog -formal tests/cases/initial_step.v tests/cases/bank_clock_ratio.v tests/cases/reset_rise_once.v
read_slang --compat vcs --top irq_power_up_view $regs rtl/wte_clock_reset.v rtl/wte_reset_sync.v rtl/wte_clock_divider.v rtl/wte_clock_mux.v rtl/wte_clock_gate.v rtl/wte_sync.v tests/cases/mutant_reset_sync_cells.v tests/cases/icg_model.v tests/cases/irq_power_up_view.sv
hierarchy -top irq_power_up_view
proc
flatten
clk2fflogic
opt_merge
opt_clean
select -assert-count 1 t:\$assert
select -assert-count 6 t:\$assume
write_rtlil $out/view.il
chformal -assume -early
opt -fast -keepdc
techmap
opt -fast -keepdc
setundef -zero
aigmap
opt_clean
dffunmap
write_aiger -zinit -ywmap $out/view.ywmap.json $out/view.aig
" > "$out/build.out" 2>&1 || { echo "FAIL $label IRQ_STATUS after power-up: build failed, see $out/build.log"; exit 1; }

# Registers without an initial value get a free one from -zinit, which is the power-up state
timeout 600 yosys-abc -c "read_aiger $out/view.aig; fold; strash; pdr -T 500; write_cex -a $out/counterexample.aiw" > "$out/pdr.log" 2>&1
if grep -q "Property proved" "$out/pdr.log"; then
    echo "PASS $label IRQ_STATUS after power-up: 0 until a command ends, proven by pdr"
    exit 0
fi
frame=$(grep -o 'was asserted in frame [0-9]*' "$out/pdr.log" | tr -dc '0-9')
if [ -z "$frame" ]; then
    echo "FAIL $label IRQ_STATUS after power-up: pdr did not finish, see $out/pdr.log"
    exit 1
fi
yosys-witness aiw2yw "$out/counterexample.aiw" "$out/view.ywmap.json" "$out/counterexample.yw" > "$out/witness.log" 2>&1
yosys -q -p "read_rtlil $out/view.il; sim -r $out/counterexample.yw -vcd $out/counterexample.vcd" > "$out/replay.log" 2>&1
echo "FAIL $label IRQ_STATUS after power-up: counterexample at step $((frame + 1)), see $out/counterexample.vcd"
exit 1
