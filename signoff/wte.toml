include = "signoff/wte.limits.toml"
design = "design.json"

# The layout is the routed database unless -D layout=NAME names an earlier stage's.
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/wte/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wte/base/$layout.odb"
gds = "build/flow/results/asap7/wte/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wte_shift.sdc"]

# FORWARDED CLOCKS
# cmd_clk and sb_clk are ck_h and ck_q as they leave the block, so they are held to the same bars.
[[timing.clock]]
name = ["cmd_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.057]

[[timing.clock]]
name = ["sb_clk"]
modes = ["func"]
period_ns = 3.765
uncertainty_ns = [0.008, 0.113]

# MACROS
# The kit ships a stub or a model with other ports for these, so the bench's own models stand in.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched in layout"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets from outside the block, released through reset synchronizers in every domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_f", "u_apb_regs.done_toggle", "u_apb_regs.request_p", "u_apb_regs.snapshot_acknowledge_p", "u_apb_regs.snapshot_request_f"]
reason = "handshake toggles between pclk and ck_f: request, acknowledge, snapshot request and acknowledge, done"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_source", "u_apb_regs.cfg_search_threshold", "u_apb_regs.cfg_search_cycles", "u_apb_regs.cfg_prbs_seed", "u_apb_regs.cfg_pat_last", "u_apb_regs.cfg_pat_first", "u_apb_regs.cfg_sweep_range", "u_apb_regs.g_nominal[*].value", "u_apb_regs.cfg_dwell", "u_apb_regs.cfg_latency", "u_apb_regs.cfg_settle"]
reason = "APB settings, held while a command is pending and taken on ck_f through clock gates opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_request_index", "u_apb_regs.core_request_kind", "u_apb_regs.core_request_write", "u_apb_regs.g_map_staging[*].value", "u_apb_regs.g_pat_staging[*].value", "u_apb_regs.request_command"]
reason = "core access request, held on pclk from the request toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_f", "u_apb_regs.response_error_f", "u_apb_regs.response_data_f", "u_apb_regs.response_count_f"]
reason = "status snapshot and access response, held on ck_f until the pclk side has taken them through the acknowledge toggle"
