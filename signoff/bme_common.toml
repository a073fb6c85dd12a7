# Shared by the closed and recovered configurations of both variants

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

# Port budgets in the mode without a specified one. Scan ports keep a delay in func and the functional
# ports one in shift, so every port is constrained in both modes; 40% of the clock matches the APB rule.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ref_*", "cur_*", "seed_*", "res_*", "apb_p*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"

# Crossings between core_clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_block_ctx.snap_req", "u_apb_regs.snap_ack", "u_apb_rst_sync.stage"]
reason = "request and acknowledge of the snapshot handshake, and the APB side's reset, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_lambda", "u_apb_regs.hold_d0", "u_apb_regs.hold_d1", "u_apb_regs.hold_passes"]
reason = "register holding word, loaded before the acknowledge rises and held while it is high; the core copies it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_block_ctx.status_hold"]
reason = "status holding word, loaded before the request rises and held while it is high; the APB side copies it only after the synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the tester drives both resets from their pins"

# Inputs that the formats ignore
[[allow]]
what = "unread_input"
names = [
    "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
    "apb_pwdata[30]", "apb_pwdata[31]", "seed_data[35]", "seed_data[40]", "seed_data[41]", "seed_data[42]",
    "seed_data[43]", "seed_data[44]", "seed_data[45]", "seed_data[46]", "seed_data[47]", "seed_data[48]",
    "seed_data[49]", "seed_data[50]", "seed_data[51]", "seed_data[52]", "seed_data[53]", "seed_data[54]",
    "seed_data[55]", "seed_data[56]", "seed_data[57]", "seed_data[58]", "seed_data[59]", "seed_data[60]",
    "seed_data[61]", "seed_data[62]", "seed_data[63]",
]
reason = "no register field lies in APB write data bits 31:24, and seed bits 35 and 63:40 carry nothing in the seed format"

# The block's share of the specification's 3% drop on each rail; the chip's grid above the M8 crossings
# takes the other 1.5%
[[goal]]
figure = "ir_drop_pct"
max = 1.5
