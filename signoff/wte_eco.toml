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
except = []
reason = "the ECO changes one register's data input on the routed database"

# ECO SIZE
# snapshot_request_f takes its data straight from the acknowledge synchronizer's output, so the
# ECO adds no cell. The old data cone (the reset and toggle gates of that register alone) may go.
# Rerouted are the acknowledge output net, which gains the load, and the nets around the removed
# gates, at most ten.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
