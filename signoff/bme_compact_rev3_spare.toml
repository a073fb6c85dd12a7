# Revision 3, 1.2 GHz grade at 833 ps: the tape-out base, the recovered block with spare-cell groups in free sites
include = ["signoff/bme_compact.limits.toml", "signoff/bme_compact_sources.toml", "signoff/bme_common.toml",
           "signoff/bme_test_modes.toml", "signoff/bme_rev3_faults.toml"]
design = "$build/design.json"

[vars]
build = "build/bme_compact_rev3_spare" # the Makefile's SPARE_DIR with VARIANT=compact REVISION=3

# The spare base is proved against the revision-3 synthesis and the revision-3 RTL.
[files]
synth = "build/bme_compact_rev3/synth/bme.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The recovered block's DEF, copied beside the spare base by make. Ports, pins, outline and every placed cell
# stay, and so do the logic and the clock tree but for the spare flops.
[frozen]
start = "$build/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*_sdfh_*"]
reason = "netlist: the spares and their tie cells are new cells on new nets. logic and clock_tree except the spare flops: each spare SDFHx1 is a register with its clock pin tied low, which the comparison counts as an added register and sink although it has no clock and drives nothing. base_layers: the guard gives cells on paths below 8 ps a faster flavour (another implant), the spares sit in free sites, and the fill is laid again around them. layers: the tie nets are new wires, and the router moved some neighbouring wires to make room for them."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

# Power on the workload at TT, the 1.5 mW per SRAM of the limits included
[[goal]]
figure = "power_mw"
max = 100.0

# The sustained workload gives the activity.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/sram_hold.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/sram_hold.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/sram_hold.sdc"]

[[mode]]
name = "atspeed"
sdc = ["constraints/atspeed.sdc", "constraints/sram_hold.sdc"]
