# 1.3 GHz grade at 769 ps: the tape-out base of revision 1, the recovered block with spare-cell groups in free sites
include = ["signoff/bme_fast.limits.toml", "signoff/bme_fast_sources.toml", "signoff/bme_common.toml",
           "signoff/bme_test_modes.toml",
           "signoff/bme_faults.toml"]
design = "$build/design.json"

[vars]
build = "build/bme_fast_spare"   # the Makefile's SPARE_DIR with VARIANT=fast

# The spare base is proved against the revision-1 synthesis and the revision-1 RTL.
[files]
synth = "build/bme_fast/synth/bme.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The recovered block's DEF, copied beside the spare base by make. Ports, pins, outline and every placed cell
# stay, and so do the logic and the clock tree but for the spare flops.
[frozen]
start = "$build/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*_sdfh_*"]
reason = "netlist: the spares and their tie cells are new cells on new nets. logic and clock_tree except the spare flops: each spare SDFHx1 is a register with its clock pin tied low, which the comparison counts as an added register and sink although it has no clock and drives nothing. base_layers: the guard gives cells on paths below 8 ps a faster flavour (another implant), the spares sit in free sites, and the fill is laid again around them. layers: the tie nets are new wires, and the router moved some neighbouring wires to make room for them."

# Goals of the spare base
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

# The sustained workload gives the activity.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/sram_hold.sdc"]
vars = { CORE_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/sram_hold.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/sram_hold.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/atspeed.sdc", "constraints/sram_hold.sdc"]
vars = { CORE_PERIOD_PS = "769" }
