#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=${OUT:-build/tb/cmd_valid_reset}
mkdir -p "$out"

# Proves with ABC's pdr that no command transfer starts after the first ck_h edge that follows
# the fall of rst_n, when either of the flops after the ck_f and ck_h reset synchronizers may
# resolve one edge late. An edited copy of wte_cmd_port.v may be given, and VIEW may name an
# edited copy of the view.
port=${1:-rtl/wte_cmd_port.v}
view=${VIEW:-tests/cases/cmd_reset_view.sv}
label=$(basename "${1:-original}" .v)
[ -n "${VIEW:-}" ] && label="$label $(basename "$(dirname "$VIEW")")"
rm -f "$out"/*.log "$out"/*.out "$out"/counterexample.*

# LATE RESOLUTION
# The copy of the clock and reset unit takes rst_n for the ck_f and ck_h synchronizers from
# inputs of their own, which the view lets follow rst_n one step late.
sed -e 's/^module wte_clock_reset (/module wte_clock_reset_resolve (\n    input      rst_n_f_sync,\n    input      rst_n_h_sync,/' \
    -e '/    wte_reset_sync u_reset_f (/,/);/s/        \.reset_n (rst_n),/        .reset_n (rst_n_f_sync),/' \
    -e '/    wte_reset_sync u_reset_h (/,/);/s/        \.reset_n (rst_n),/        .reset_n (rst_n_h_sync),/' \
    rtl/wte_clock_reset.v > "$out/clock_reset_resolve.v"
if [ "$(diff rtl/wte_clock_reset.v "$out/clock_reset_resolve.v" | grep -c '^>')" != 5 ]; then
    echo "FAIL $label cmd_valid after rst_n: the synchronizer inputs were not split"
    exit 1
fi

# PROOF
# The port's own gate assertion is left out, so that the view's assert is the only property.
yosys -q -l "$out/build.log" -p "
read_verilog -formal tests/cases/initial_step.v tests/cases/cmd_reset_history.v
read_slang --compat vcs --top cmd_reset_view $port $out/clock_reset_resolve.v rtl/wte_reset_sync.v rtl/wte_clock_divider.v rtl/wte_clock_mux.v rtl/wte_sync.v tests/cases/mutant_reset_sync_cells.v $view
hierarchy -top cmd_reset_view
proc
flatten
chformal -assert -remove t:\$check a:src=*cmd_reset_view.sv* %d
clk2fflogic
opt_merge
opt_clean
select -assert-count 1 t:\$assert
select -assert-count 3 t:\$assume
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
" > "$out/build.out" 2>&1 || { echo "FAIL $label cmd_valid after rst_n: build failed, see $out/build.log"; exit 1; }

timeout 600 yosys-abc -c "read_aiger $out/view.aig; fold; strash; pdr -T 500; write_cex -a $out/counterexample.aiw" > "$out/pdr.log" 2>&1
if grep -q "Property proved" "$out/pdr.log"; then
    echo "PASS $label cmd_valid after rst_n: no transfer after the first ck_h edge, proven by pdr"
    exit 0
fi
frame=$(grep -o 'was asserted in frame [0-9]*' "$out/pdr.log" | tr -dc '0-9')
if [ -z "$frame" ]; then
    echo "FAIL $label cmd_valid after rst_n: pdr did not finish, see $out/pdr.log"
    exit 1
fi
yosys-witness aiw2yw "$out/counterexample.aiw" "$out/view.ywmap.json" "$out/counterexample.yw" > "$out/witness.log" 2>&1
yosys -q -p "read_rtlil $out/view.il; sim -r $out/counterexample.yw -vcd $out/counterexample.vcd" > "$out/replay.log" 2>&1
echo "FAIL $label cmd_valid after rst_n: counterexample at step $((frame + 1)), see $out/counterexample.vcd"
exit 1
