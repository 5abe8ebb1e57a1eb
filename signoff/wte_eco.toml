include = ["signoff/wte.limits.toml", "signoff/wte_block.toml"]
name = "wte-eco"

# The ECO's RTL and bench are the frozen ones with eco/*.patch applied (make eco-source), and its
# layout is the frozen routed database after flow/eco_functional.tcl.
design = "$source/design.json"

[vars]
source = "build/eco/source"
layout = "6_final"
results = "build/flow/results/asap7/wte/eco"
frozen = "build/flow/results/asap7/wte/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/6_final.gds"

# FROZEN LAYOUT
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_79031_"]
reason = "_79031_ is the AND gate of snapshot_request_f's old reset and toggle logic, left without a load by the ECO and removed"

# ECO SIZE
# snapshot_request_f takes its data straight from the acknowledge synchronizer's output, so the
# ECO adds and moves no cell and removes the one gate that fed that register alone. Its edit
# rewires two nets: the acknowledge output, which gains the load, and the removed gate's input.
# Ten rerouted nets leave room for the router's repairs next to them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
