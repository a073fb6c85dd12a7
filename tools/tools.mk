# Tool commands of the build. Only the files in tools/ name the tools.

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8

# Synthesis: OUT_DIR SDC RTL_FILES...
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# Layout: one stage script, run from the repository root
LAYOUT = PNR_THREADS=$(LAYOUT_THREADS) laypnr -exit
# Layout at a thread count of its own: $(call LAYOUT_AT,THREADS) SCRIPT
LAYOUT_AT = PNR_THREADS=$(1) laypnr -exit

# Simulation
SIMULATE = poppy sim

# Versions for the record
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Own checks
# Four-state simulation of a testbench top: SIM_FOUR_STATE TOP FILES... +PLUSARGS
SIM_FOUR_STATE = $(SIMULATE) --threads 4 --timescale 1ns/1ps --top
# Netlists run with the kit's cell models and without their specify blocks.
SIM_GATE_LEVEL = $(SIMULATE) --threads 4 --timescale 1ns/1ps -nospecify --top
# A scan shift drives the SRAM pins from random flop contents, so the models' collision assertions are dropped.
SIM_SCAN_SHIFT = $(SIMULATE) --threads 4 --timescale 1ns/1ps -nospecify --no-assert --top

# Equivalence
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

# Check: NETLIST RUN_DIR STAGES_DIR RTL_FILES...
EQUIV_CHECK = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) python3 tools/equiv.py

# Netlist of a layout database, from EQUIV_DB to EQUIV_LAYOUT_NETLIST
LAYOUT_NETLIST = laypnr -exit tools/equiv_netlist.tcl
