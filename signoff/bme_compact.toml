# Compact derivative, closed block
include = ["signoff/bme_compact.limits.toml", "signoff/bme_compact_sources.toml", "signoff/bme_common.toml",
           "signoff/bme_faults.toml"]
design = "design.json"

[vars]
build = "build/bme_compact"          # the Makefile's BUILD_DIR with VARIANT=compact

[files]
synth = "$build/synth/bme.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The sustained workload gives the activity. The feed points are in bme_compact_sources.toml.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/sram_hold.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/sram_hold.sdc"]
