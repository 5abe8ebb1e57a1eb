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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are 32-bit words, so the byte address bits 1:0 are not decoded"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets from outside the block, released through reset synchronizers in every domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge_f", "u_apb_regs.request_p", "u_apb_regs.snapshot_acknowledge_p", "u_apb_regs.snapshot_request_f"]
reason = "handshake toggles between pclk and ck_f: request, acknowledge, snapshot request and acknowledge"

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


# POWER
# Feed points where the chip's M8 straps are expected to cross the block's M7 supply pins,
# written by scripts/feed_points.tcl (M8 at a 40 um pitch) from the floorplan's database.
[power]
workload = "test=workload"
sources.VDD = [
  ["M7", 5.784, 10.000],
  ["M7", 5.784, 50.000],
  ["M7", 5.784, 90.000],
  ["M7", 5.784, 130.000],
  ["M7", 5.784, 170.000],
  ["M7", 5.784, 210.000],
  ["M7", 5.784, 250.000],
  ["M7", 16.584, 10.000],
  ["M7", 16.584, 50.000],
  ["M7", 16.584, 90.000],
  ["M7", 16.584, 130.000],
  ["M7", 16.584, 170.000],
  ["M7", 16.584, 210.000],
  ["M7", 16.584, 250.000],
  ["M7", 27.384, 10.000],
  ["M7", 27.384, 50.000],
  ["M7", 27.384, 90.000],
  ["M7", 27.384, 130.000],
  ["M7", 27.384, 170.000],
  ["M7", 27.384, 210.000],
  ["M7", 27.384, 250.000],
  ["M7", 38.184, 10.000],
  ["M7", 38.184, 50.000],
  ["M7", 38.184, 90.000],
  ["M7", 38.184, 130.000],
  ["M7", 38.184, 170.000],
  ["M7", 38.184, 210.000],
  ["M7", 38.184, 250.000],
  ["M7", 48.984, 10.000],
  ["M7", 48.984, 50.000],
  ["M7", 48.984, 90.000],
  ["M7", 48.984, 130.000],
  ["M7", 48.984, 170.000],
  ["M7", 48.984, 210.000],
  ["M7", 48.984, 250.000],
  ["M7", 59.784, 10.000],
  ["M7", 59.784, 50.000],
  ["M7", 59.784, 90.000],
  ["M7", 59.784, 130.000],
  ["M7", 59.784, 170.000],
  ["M7", 59.784, 210.000],
  ["M7", 59.784, 250.000],
  ["M7", 70.584, 10.000],
  ["M7", 70.584, 50.000],
  ["M7", 70.584, 90.000],
  ["M7", 70.584, 130.000],
  ["M7", 70.584, 170.000],
  ["M7", 70.584, 210.000],
  ["M7", 70.584, 250.000],
  ["M7", 81.384, 10.000],
  ["M7", 81.384, 50.000],
  ["M7", 81.384, 90.000],
  ["M7", 81.384, 130.000],
  ["M7", 81.384, 170.000],
  ["M7", 81.384, 210.000],
  ["M7", 81.384, 250.000],
  ["M7", 92.184, 10.000],
  ["M7", 92.184, 50.000],
  ["M7", 92.184, 90.000],
  ["M7", 92.184, 130.000],
  ["M7", 92.184, 170.000],
  ["M7", 92.184, 210.000],
  ["M7", 92.184, 250.000],
  ["M7", 102.984, 10.000],
  ["M7", 102.984, 50.000],
  ["M7", 102.984, 90.000],
  ["M7", 102.984, 130.000],
  ["M7", 102.984, 170.000],
  ["M7", 102.984, 210.000],
  ["M7", 102.984, 250.000],
  ["M7", 113.784, 10.000],
  ["M7", 113.784, 50.000],
  ["M7", 113.784, 90.000],
  ["M7", 113.784, 130.000],
  ["M7", 113.784, 170.000],
  ["M7", 113.784, 210.000],
  ["M7", 113.784, 250.000],
  ["M7", 124.584, 10.000],
  ["M7", 124.584, 50.000],
  ["M7", 124.584, 90.000],
  ["M7", 124.584, 130.000],
  ["M7", 124.584, 170.000],
  ["M7", 124.584, 210.000],
  ["M7", 124.584, 250.000],
  ["M7", 135.384, 10.000],
  ["M7", 135.384, 50.000],
  ["M7", 135.384, 90.000],
  ["M7", 146.184, 10.000],
  ["M7", 146.184, 50.000],
  ["M7", 146.184, 90.000],
  ["M7", 156.984, 10.000],
  ["M7", 156.984, 50.000],
  ["M7", 156.984, 90.000],
  ["M7", 167.784, 10.000],
  ["M7", 167.784, 50.000],
  ["M7", 167.784, 90.000],
  ["M7", 178.584, 10.000],
  ["M7", 178.584, 50.000],
  ["M7", 178.584, 90.000],
  ["M7", 189.384, 10.000],
  ["M7", 189.384, 50.000],
  ["M7", 189.384, 90.000],
  ["M7", 200.184, 10.000],
  ["M7", 200.184, 50.000],
  ["M7", 200.184, 90.000],
  ["M7", 210.984, 10.000],
  ["M7", 210.984, 50.000],
  ["M7", 210.984, 90.000],
  ["M7", 221.784, 10.000],
  ["M7", 221.784, 50.000],
  ["M7", 221.784, 90.000],
  ["M7", 232.584, 10.000],
  ["M7", 232.584, 50.000],
  ["M7", 232.584, 90.000],
  ["M7", 243.384, 10.000],
  ["M7", 243.384, 50.000],
  ["M7", 243.384, 90.000],
  ["M7", 254.184, 10.000],
  ["M7", 254.184, 50.000],
  ["M7", 254.184, 90.000],
]
sources.VSS = [
  ["M7", 3.080, 30.000],
  ["M7", 3.080, 70.000],
  ["M7", 3.080, 110.000],
  ["M7", 3.080, 150.000],
  ["M7", 3.080, 190.000],
  ["M7", 3.080, 230.000],
  ["M7", 13.880, 30.000],
  ["M7", 13.880, 70.000],
  ["M7", 13.880, 110.000],
  ["M7", 13.880, 150.000],
  ["M7", 13.880, 190.000],
  ["M7", 13.880, 230.000],
  ["M7", 24.680, 30.000],
  ["M7", 24.680, 70.000],
  ["M7", 24.680, 110.000],
  ["M7", 24.680, 150.000],
  ["M7", 24.680, 190.000],
  ["M7", 24.680, 230.000],
  ["M7", 35.480, 30.000],
  ["M7", 35.480, 70.000],
  ["M7", 35.480, 110.000],
  ["M7", 35.480, 150.000],
  ["M7", 35.480, 190.000],
  ["M7", 35.480, 230.000],
  ["M7", 46.280, 30.000],
  ["M7", 46.280, 70.000],
  ["M7", 46.280, 110.000],
  ["M7", 46.280, 150.000],
  ["M7", 46.280, 190.000],
  ["M7", 46.280, 230.000],
  ["M7", 57.080, 30.000],
  ["M7", 57.080, 70.000],
  ["M7", 57.080, 110.000],
  ["M7", 57.080, 150.000],
  ["M7", 57.080, 190.000],
  ["M7", 57.080, 230.000],
  ["M7", 67.880, 30.000],
  ["M7", 67.880, 70.000],
  ["M7", 67.880, 110.000],
  ["M7", 67.880, 150.000],
  ["M7", 67.880, 190.000],
  ["M7", 67.880, 230.000],
  ["M7", 78.680, 30.000],
  ["M7", 78.680, 70.000],
  ["M7", 78.680, 110.000],
  ["M7", 78.680, 150.000],
  ["M7", 78.680, 190.000],
  ["M7", 78.680, 230.000],
  ["M7", 89.480, 30.000],
  ["M7", 89.480, 70.000],
  ["M7", 89.480, 110.000],
  ["M7", 89.480, 150.000],
  ["M7", 89.480, 190.000],
  ["M7", 89.480, 230.000],
  ["M7", 100.280, 30.000],
  ["M7", 100.280, 70.000],
  ["M7", 100.280, 110.000],
  ["M7", 100.280, 150.000],
  ["M7", 100.280, 190.000],
  ["M7", 100.280, 230.000],
  ["M7", 111.080, 30.000],
  ["M7", 111.080, 70.000],
  ["M7", 111.080, 110.000],
  ["M7", 111.080, 150.000],
  ["M7", 111.080, 190.000],
  ["M7", 111.080, 230.000],
  ["M7", 121.880, 30.000],
  ["M7", 121.880, 70.000],
  ["M7", 121.880, 110.000],
  ["M7", 121.880, 150.000],
  ["M7", 121.880, 190.000],
  ["M7", 121.880, 230.000],
  ["M7", 132.680, 30.000],
  ["M7", 132.680, 70.000],
  ["M7", 132.680, 110.000],
  ["M7", 143.480, 30.000],
  ["M7", 143.480, 70.000],
  ["M7", 143.480, 110.000],
  ["M7", 154.280, 30.000],
  ["M7", 154.280, 70.000],
  ["M7", 154.280, 110.000],
  ["M7", 165.080, 30.000],
  ["M7", 165.080, 70.000],
  ["M7", 165.080, 110.000],
  ["M7", 175.880, 30.000],
  ["M7", 175.880, 70.000],
  ["M7", 175.880, 110.000],
  ["M7", 186.680, 30.000],
  ["M7", 186.680, 70.000],
  ["M7", 186.680, 110.000],
  ["M7", 197.480, 30.000],
  ["M7", 197.480, 70.000],
  ["M7", 197.480, 110.000],
  ["M7", 208.280, 30.000],
  ["M7", 208.280, 70.000],
  ["M7", 208.280, 110.000],
  ["M7", 219.080, 30.000],
  ["M7", 219.080, 70.000],
  ["M7", 219.080, 110.000],
  ["M7", 229.880, 30.000],
  ["M7", 229.880, 70.000],
  ["M7", 229.880, 110.000],
  ["M7", 240.680, 30.000],
  ["M7", 240.680, 70.000],
  ["M7", 240.680, 110.000],
  ["M7", 251.480, 30.000],
  ["M7", 251.480, 70.000],
  ["M7", 251.480, 110.000],
]
