include = "signoff/bme.limits.toml"
design = "design.json"

[files]
synth = "build/bme/synth/bme.v"
def = "build/bme/final.def"
gds = "build/bme/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
