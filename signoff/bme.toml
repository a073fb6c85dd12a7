include = ["signoff/bme.limits.toml", "signoff/bme_sources.toml", "signoff/bme_common.toml",
           "signoff/bme_faults.toml"]
design = "design.json"

[vars]
build = "build/bme"                  # the Makefile's BUILD_DIR

[files]
synth = "$build/synth/bme.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The sustained workload gives the activity. The feed points are in bme_sources.toml.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
