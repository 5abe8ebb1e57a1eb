#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=${OUT:-build/tb/mutant_reset_sync}
mkdir -p "$out"
status=0

# MUTANT
# Mutant 9 holds stage_1 of the ck_f reset synchronizer at 0, so rst_f is released on the first
# ck_f edge after rst_n rises. The copy gives stage_2 a 0 instead, which drives the same reset
# output, and only the ck_f instance in wte_clock_reset takes it.
sed -e 's/^module wte_reset_sync (/module wte_reset_sync_mutant (/' \
    -e 's/            stage_2 <= stage_1;/            stage_2 <= 1'"'"'b0;/' rtl/wte_reset_sync.v > "$out/reset_sync_mutant.v"
sed -e 's/^module wte_clock_reset (/module wte_clock_reset_mutant (/' \
    -e 's/    wte_reset_sync u_reset_f (/    wte_reset_sync_mutant u_reset_f (/' rtl/wte_clock_reset.v > "$out/clock_reset_mutant.v"
if [ "$(diff rtl/wte_reset_sync.v "$out/reset_sync_mutant.v" | grep -c '^>')" != 2 ] \
   || [ "$(diff rtl/wte_clock_reset.v "$out/clock_reset_mutant.v" | grep -c '^>')" != 2 ]; then
    echo "FAIL reset synchronizer mutant: the mutation did not apply"
    exit 1
fi

# EDITED COPY
# An edited copy of wte_apb_regs.v or wte_crc_delay.v may be given. It stands in for the
# original in both the original and the mutant, so the checks show what the early release
# does to the edited design.
regs=rtl/wte_apb_regs.v
buffer=rtl/wte_crc_delay.v
if [ $# -gt 0 ]; then
    case "$(sed -n 's/^module \(wte_[a-z_0-9]*\).*/\1/p' "$1" | head -1)" in
        wte_apb_regs) regs=$1 ;;
        wte_crc_delay) buffer=$1 ;;
        *) echo "FAIL $1: neither wte_apb_regs nor wte_crc_delay"; exit 1 ;;
    esac
fi

clocks="rtl/wte_clock_reset.v $out/clock_reset_mutant.v rtl/wte_reset_sync.v $out/reset_sync_mutant.v"
clocks="$clocks rtl/wte_clock_divider.v rtl/wte_clock_mux.v tests/cases/mutant_reset_sync_cells.v"
common="rtl/wte_clock_gate.v rtl/wte_sync.v tests/cases/icg_model.v"
history="tests/cases/initial_step.v tests/cases/mutant_reset_sync_clocks.v tests/cases/mutant_reset_stability.v"

# Names the asserts that a replayed counterexample breaks, from the lines that sim reports
broken() {
    local view=$1
    local log=$2
    grep -o "$(basename "$view"):[0-9]*" "$log" | cut -d: -f2 | sort -un | while read -r line; do
        sed -n "${line}p" "$view" | grep -o '\(held\|stable\)_[a-z_]*'
    done | sort -u | tr '\n' ' ' | sed 's/ $//'
}

# Looks for a trace of up to 40 steps from the start after a failed induction, and names the
# asserts that break first. Wide data inputs may be held at 0 to keep the search short, so a
# trace found is a real one.
search() {
    local label=$1
    local work=$2
    local view=$3
    local fixed=$4
    local shows=""
    local name
    for name in $(grep -o 'assert (first_step | held_[a-z_]*)' "$view" | grep -o 'held_[a-z_]*'); do
        shows="$shows -show $name"
    done
    timeout 600 yosys -q -l "$work/search.log" -p "
read_rtlil $work/view.il
sat -seq 40 -prove-asserts -set-assumes $fixed -timeout 480 $shows -dump_vcd $work/counterexample.vcd
" > "$work/search.out" 2>&1
    status=1
    if ! grep -q "SAT proof finished - model found: FAIL!" "$work/search.log"; then
        echo "FAIL $label: induction of length 1 fails and no counterexample within 40 steps"
        return
    fi
    local found
    found=$(awk '/Time Signal/ { table = 1 } table && $1 > 1 && $2 ~ /^\\held_/ && $3 == 0 { print $1, substr($2, 2) }' "$work/search.log" | sort -n)
    local step=${found%% *}
    echo "FAIL $label: counterexample at step $step ($(echo "$found" | awk -v step="$step" '$1 == step { printf "%s%s", sep, $2; sep = " " }')), see $work/counterexample.vcd"
}

# Turns a view in RTLIL into an AIGER model for ABC
aiger() {
    local work=$1
    yosys -q -l "$work/aiger.log" -p "
read_rtlil $work/view.il
chformal -assume -early
opt -fast -keepdc
techmap
opt -fast -keepdc
setundef -zero
aigmap
opt_clean
dffunmap
write_aiger -zinit -ywmap $work/view.ywmap.json $work/view.aig
" > "$work/aiger.out" 2>&1
}

# Replays an ABC counterexample on the view and prints the FAIL line
replay() {
    local label=$1
    local work=$2
    local view=$3
    local frame=$4
    yosys-witness aiw2yw "$work/counterexample.aiw" "$work/view.ywmap.json" "$work/counterexample.yw" > "$work/witness.log" 2>&1
    yosys -q -p "read_rtlil $work/view.il; sim -r $work/counterexample.yw -vcd $work/counterexample.vcd" > "$work/replay.log" 2>&1
    echo "FAIL $label: counterexample at step $((frame + 1)) ($(broken "$view" "$work/replay.log")), see $work/counterexample.vcd"
}

# REGISTER VIEW
# Both clock and reset units and both register files on shared inputs, from a start in which
# every register is 0, with rst_n low and then rising once. 14 asserts, proven together by
# induction of length 1: the clock outputs other than rst_f, the one-edge window in which rst_f
# differs, no core request in it, equal core requests, APB outputs and registers but armed, and
# the invariants that carry the induction. rst_n is held low over RESET_PCLK_EDGES pclk edges,
# 3 by default as 32 ck_f cycles give with the 10 ns pclk.
relation() {
    local label="register view"
    local work=$out/register
    rm -rf "$work"
    mkdir -p "$work"
    timeout 600 yosys -q -l "$work/proof.log" -p "
read_verilog -formal $history
chparam -set RESET_PCLK_EDGES ${RESET_PCLK_EDGES:-3} mutant_reset_sync_clocks
read_slang --compat vcs --top mutant_reset_sync_view $clocks $regs $common tests/cases/mutant_reset_sync_view.sv
hierarchy -top mutant_reset_sync_view
proc
flatten
clk2fflogic
opt_clean
setundef -zero -init
select -assert-count 14 t:\$assert
select -assert-count 5 t:\$assume
write_rtlil $work/view.il
sat -tempinduct -prove-asserts -set-assumes -maxsteps 1 -timeout 420
" > "$work/yosys.out" 2>&1
    if grep -q "Induction step proven: SUCCESS!" "$work/proof.log" && ! grep -q "FAIL" "$work/proof.log"; then
        echo "PASS $label: 14 asserts proven by induction of length 1"
        return
    fi
    if ! grep -q "Induction step failed" "$work/proof.log"; then
        echo "FAIL $label: proof did not finish, see $work/proof.log"
        status=1
        return
    fi

    search "$label" "$work" tests/cases/mutant_reset_sync_view.sv \
        "-set apb_pwdata 0 -set pat_response_data 0 -set map_response_data 0 -set lock_offset 0"
}

# SNAPSHOT STABILITY
# The same view with the stability asserts alone: pclk never takes a status snapshot that
# changed in the ck_f period before its edge, in the original and in the mutant
stability() {
    local label="snapshot stability"
    local work=$out/stability
    rm -rf "$work"
    mkdir -p "$work"
    yosys -q -l "$work/build.log" -p "
read_verilog -formal $history
read_slang --compat vcs --top mutant_reset_sync_view -G CHECK=\"stability\" $clocks $regs $common tests/cases/mutant_reset_sync_view.sv
hierarchy -top mutant_reset_sync_view
proc
flatten
clk2fflogic
opt_merge
opt_clean
setundef -zero -init
select -assert-count 2 t:\$assert
write_rtlil $work/view.il
" > "$work/build.out" 2>&1 && aiger "$work" || { echo "FAIL $label: build failed, see $work/build.log"; status=1; return; }
    timeout 600 yosys-abc -c "read_aiger $work/view.aig; fold; strash; pdr -T 500; write_cex -a $work/counterexample.aiw" > "$work/pdr.log" 2>&1
    if grep -q "Property proved" "$work/pdr.log"; then
        echo "PASS $label: original and mutant proven by pdr"
        return
    fi
    local frame
    frame=$(grep -o 'was asserted in frame [0-9]*' "$work/pdr.log" | tr -dc '0-9')
    status=1
    if [ -z "$frame" ]; then
        echo "FAIL $label: pdr did not finish, see $work/pdr.log"
        return
    fi
    replay "$label" "$work" tests/cases/mutant_reset_sync_view.sv "$frame"
}

# LATENCY BUFFER
# wte_crc_delay behind each clock and reset unit, both from one arbitrary control state. 10
# asserts, proven together by induction of length 1: the mutant's pointers run one address
# ahead, its mark ring is the original's turned by one, the marks and every marked word agree,
# every word agrees from the 66th free edge of the original on, and the invariants.
latency() {
    local label="latency buffer"
    local work=$out/buffer
    rm -rf "$work"
    mkdir -p "$work"
    timeout 600 yosys -q -l "$work/proof.log" -p "
read_verilog -formal tests/cases/initial_step.v tests/cases/mutant_reset_sync_clocks.v tests/cases/bank_any_word.v
chparam -set RESET_PCLK_EDGES 0 mutant_reset_sync_clocks
read_slang --compat vcs --top mutant_reset_sync_buffer_view $clocks rtl/wte_sync.v $buffer rtl/wte_regfile_64x64.v tests/cases/mutant_reset_sync_regfile.v tests/cases/mutant_reset_sync_buffer_view.sv
hierarchy -top mutant_reset_sync_buffer_view
proc
flatten
clk2fflogic
opt_clean
select -assert-count 10 t:\$assert
select -assert-count 6 t:\$assume
write_rtlil $work/view.il
sat -tempinduct -prove-asserts -set-assumes -maxsteps 1 -timeout 420
" > "$work/yosys.out" 2>&1
    if grep -q "Induction step proven: SUCCESS!" "$work/proof.log" && ! grep -q "FAIL" "$work/proof.log"; then
        echo "PASS $label: 10 asserts proven by induction of length 1"
        return
    fi
    if ! grep -q "Induction step failed" "$work/proof.log"; then
        echo "FAIL $label: proof did not finish, see $work/proof.log"
        status=1
        return
    fi
    search "$label" "$work" tests/cases/mutant_reset_sync_buffer_view.sv ""
}

# EARLY EDGE
# The whole RTL for two ck_f edges from any state in which every register that rst_f clears is
# at its reset value, with rst_f free in the second edge. Kit cells and macros are black boxes.
early() {
    local label="early edge"
    local work=$out/early
    rm -rf "$work"
    mkdir -p "$work"
    local kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
    local cells="$kit/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz $kit/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
    cells="$cells $kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    local files
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
            | sed -e "s|rtl/wte_apb_regs.v|$regs|" -e "s|rtl/wte_crc_delay.v|$buffer|")
    timeout 600 yosys -q -l "$work/proof.log" -p "
read_liberty -lib $cells
read_verilog -formal -lib tests/cases/sram_shift_macros.v
read_verilog -formal $history
read_slang --compat vcs --top mutant_reset_sync_core_view $files tests/cases/mutant_reset_sync_view.sv
hierarchy -top mutant_reset_sync_core_view
proc
flatten
async2sync
opt_clean
chformal -remove t:\$assert a:src=rtl/* %i
select -assert-count 2 t:\$assert
sat -seq 2 -prove-asserts -set-assumes -ignore_unknown_cells -timeout 420
" > "$work/yosys.out" 2>&1
    if grep -q "SAT proof finished - no model found: SUCCESS" "$work/proof.log"; then
        echo "PASS $label: ck_f units quiet, 2 asserts proven"
    elif grep -q "SAT proof finished - model found: FAIL" "$work/proof.log"; then
        echo "FAIL $label: counterexample at step 2, see $work/proof.log"
        status=1
    else
        echo "FAIL $label: proof did not finish, see $work/proof.log"
        status=1
    fi
}

# CHECKS may name some of relation, stability, latency and early
for check in ${CHECKS:-relation stability latency early}; do
    $check
done
exit $status
