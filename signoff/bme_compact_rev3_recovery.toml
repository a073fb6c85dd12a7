# Revision 3, 1.2 GHz grade at 833 ps, after the leakage recovery ECO: Vt swaps on the closed routed block
include = ["signoff/bme_compact.limits.toml", "signoff/bme_compact_sources.toml", "signoff/bme_common.toml",
           "signoff/bme_rev3_faults.toml"]
design = "$build/design.json"

[vars]
build = "build/bme_compact_rev3_recovery" # the Makefile's RECOVERY_DIR with VARIANT=compact REVISION=3

# The ECO writes its own netlist, so the final netlist is proved against it and the RTL.
[files]
synth = "$build/final.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The closed block's DEF, copied beside the recovered one by make. A swap between Vt flavours keeps the
# footprint, the pins and every wire, so only the masters of swapped cells may differ.
[frozen]
start = "$build/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]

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
