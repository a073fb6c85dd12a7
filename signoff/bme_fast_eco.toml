# Revision 2 of the 1.3 GHz grade at 769 ps: the functional ECO on the recovered block
include = ["signoff/bme_fast.limits.toml", "signoff/bme_fast_sources.toml", "signoff/bme_common.toml"]
# design.json of the patched sources at the grade's period, written by make into the build folder
design = "$build/design.json"

[vars]
build = "build/bme_fast_eco"         # the Makefile's ECO_DIR with VARIANT=fast

# The netlist of the ECO is proved against the patched RTL's own synthesis and against the patched RTL.
[files]
synth = "$build/synth/bme.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The recovered block's DEF, copied beside the ECO's by make. Ports, pins, outline and every placed cell stay.
# The netlist and logic change by design, the new flops join the clock tree as sinks, the new cells sit in
# the base layers, and the nets whose pins changed are rerouted on M2 to M7, so those items are left out.
[frozen]
start = "$build/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_113474_"]
reason = "netlist, logic: revision 2 is a functional change; clock_tree: five new flops (busy, busy_seen, status_hold[16], status[16], status_stale) are sinks of existing leaf nets; base_layers: the new cells sit in free sites; layers: the nets whose pins changed are rerouted. The inverter that drove status_dirty's D pin is removed, because a NAND2 in its place takes the IDLE change without adding a stage to that path."

# Goals of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 200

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
