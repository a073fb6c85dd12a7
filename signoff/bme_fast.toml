# 1.3 GHz grade in the compact outline, closed block
include = ["signoff/bme_fast.limits.toml", "signoff/bme_fast_sources.toml", "signoff/bme_common.toml",
           "signoff/bme_faults.toml"]
# design.json with the grade's core period, written by make into the build folder, so that the bench and the
# gate-level runs use the grade's clock
design = "$build/design.json"

[vars]
build = "build/bme_fast"             # the Makefile's BUILD_DIR with VARIANT=fast

[files]
synth = "$build/synth/bme.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The sustained workload gives the activity. The feed points are in bme_fast_sources.toml.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/sram_hold.sdc"]
vars = { CORE_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/sram_hold.sdc"]
