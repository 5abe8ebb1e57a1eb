#!/bin/sh
# Four-state power-up reset run in Icarus. Extra arguments go to vvp (+skip_reset must fail).
# SOURCE names another folder with rtl/ and tb/, such as a copy with one fault.
set -e
cd "$(dirname "$0")/.."
source=${SOURCE:-.}

out=build/tb/xcheck${SOURCE:+/$(echo "$source" | tr / _)}
mkdir -p "$out"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$(sed "s|\${FLOW_HOME}|$FLOW_HOME|" "$source/rtl/kit_cells.f")

# The kit's flop models carry specify paths that Icarus cannot read, and no delays are wanted here
iverilog -g2012 -gno-specify -o "$out/wte_reset_xcheck.vvp" -s wte_reset_xcheck \
  "$source/tb/wte_reset_xcheck.v" "$source"/rtl/*.v "$source"/tb/models/*.v $cells 2> "$out/iverilog.log" || { cat "$out/iverilog.log"; exit 1; }

vvp -n "$out/wte_reset_xcheck.vvp" "$@" > "$out/xcheck.log"
cat "$out/xcheck.log"
grep -qx "XCHECK PASS" "$out/xcheck.log" && ! grep -q "XCHECK FAIL" "$out/xcheck.log"
