# Tool commands of the build. Only this file and the synthesis script name the tools.

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8

# Synthesis: OUT_DIR SDC RTL_FILES...
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Layout: one stage script, run from the repository root
LAYOUT = PNR_THREADS=$(LAYOUT_THREADS) laypnr -exit

# Simulation and equivalence
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config

# Versions for the record
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
