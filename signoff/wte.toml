include = ["signoff/wte.limits.toml", "signoff/wte_block.toml"]
design = "$source/design.json"

# The layout is the routed database unless -D layout=NAME names an earlier stage's, and
# -D results=FOLDER reads a copy of the results kept apart from a running flow. -D source=FOLDER
# reads design.json from a copy of rtl/ and tb/, as the bad-input bench runs in tests/cases do.
[vars]
source = "."
layout = "6_final"
results = "build/flow/results/asap7/wte/base"

# The scan flops are listed under [[inserted]], so equivalence takes the netlist from synthesis.
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/6_final.gds"

