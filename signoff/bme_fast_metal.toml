# 1.3 GHz grade at 769 ps: revision 2 in metal only, on the spare-cell base
include = ["signoff/bme_fast.limits.toml", "signoff/bme_fast_sources.toml", "signoff/bme_common.toml",
           "signoff/bme_test_modes.toml"]
# design.json of the patched sources at the grade's period, written by make into the build folder
design = "$build/design.json"

[vars]
build = "build/bme_fast_metal"   # the Makefile's METAL_DIR with VARIANT=fast

# The netlist is proved against the patched RTL's own synthesis, made for the base-layer ECO, and against
# the patched RTL.
[files]
synth = "build/bme_fast_eco/synth/bme.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The spare base's DEF, copied beside the metal ECO's by make. Every cell stays in its place with its master,
# and so does the fill.
[frozen]
start = "$build/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "netlist, logic: revision 2 is a functional change, made by moving spare pins from their ties to the signals. clock_tree: five spare flops join existing leaf nets as sinks. layers: every metal and via layer from M1 to M7 carries wires or vias of the change, since the new nets of busy's gate tree run across the core on M6 and M7 and the router moved neighbouring wires on every layer; the run record lists the changes by layer."

# Goals of the metal ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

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

# Bit 16 of the status holding word is the spare that the metal ECO took for status_hold[16]
# (build/bme_fast_metal/reports/spares_used.txt), so the shared entry, which names the register, misses it.
[[crossing]]
scheme = "qualified"
from = ["spare_apb_sdfh_1"]
reason = "status_hold[16] on a spare flop: bit 16 of the status holding word, loaded before the request rises and held while it is high; the APB side copies it only after the synchronized request"

# Faults of revision 2 that the patched bench must catch. Each patch is a deliberate test fault on top of
# eco/rev2.patch, in the patched copy of the RTL.
[[fault]]
name = "no_resend_on_start"
patch = "eco/faults/no_resend_on_start.patch"
fails = "bench:run/test=status"

[[fault]]
name = "idle_ignores_result"
patch = "eco/faults/idle_ignores_result.patch"
fails = "bench:run/test=status"
