# Revision 3, 1.2 GHz grade at 833 ps, closed block
include = ["signoff/bme_compact.limits.toml", "signoff/bme_compact_sources.toml", "signoff/bme_common.toml",
           "signoff/bme_rev3_faults.toml"]
# design.json of the revision-3 sources at the grade's period, written by make into the build folder
design = "$build/design.json"

[vars]
build = "build/bme_compact_rev3"   # the Makefile's BUILD_DIR with VARIANT=compact REVISION=3

[files]
synth = "$build/synth/bme.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The sustained workload gives the activity.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/sram_hold.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/sram_hold.sdc"]
