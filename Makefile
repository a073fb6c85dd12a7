# bme: synthesis, layout and checks. Tool commands come from tools/tools.mk.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export DESIGN_TOP := bme
export BUILD_DIR ?= build/bme
export NETLIST := $(BUILD_DIR)/synth/bme.v
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/common.tcl flow/settings.tcl
LOGS := $(BUILD_DIR)/logs

# A layout stage: its script, its log, and the tail of the log when it fails
define run_stage
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

.PHONY: all synth floorplan power scan place lint early check_floorplan versions ci clean

all: place

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(BUILD_DIR)/synth $(LOGS)
	$(SYNTHESIZE) $(BUILD_DIR)/synth constraints/func.sdc $(RTL) > $(LOGS)/synth.log 2>&1 \
		|| { tail -20 $(LOGS)/synth.log; exit 1; }

# Layout stages, each from the database of the one before
floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) constraints/func.sdc
	$(call run_stage,floorplan)

power: $(BUILD_DIR)/power.odb
$(BUILD_DIR)/power.odb: $(BUILD_DIR)/floorplan.odb flow/power.tcl $(FLOW_COMMON)
	$(call run_stage,power)

scan: $(BUILD_DIR)/scan.odb
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/power.odb flow/scan.tcl $(FLOW_COMMON)
	$(call run_stage,scan)

place: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/place.odb $(BUILD_DIR)/placed.def: $(BUILD_DIR)/scan.odb flow/place.tcl flow/scan_stitch.tcl \
		$(FLOW_COMMON) constraints/func.sdc
	$(call run_stage,place)

# Checks
lint:
	verilator --lint-only -Wall --top-module bme $(RTL) rtl/sim/*.v

early: $(BUILD_DIR)/placed.def
	signoff run signoff/bme.toml --early $(BUILD_DIR)/placed.def

check_floorplan: $(BUILD_DIR)/placed.def
	openroad -no_init -exit scripts/check_floorplan.tcl

versions:
	@$(TOOL_VERSIONS)

ci: lint
	signoff run signoff/bme.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_function
	$(MAKE) place
	$(MAKE) check_floorplan
	$(MAKE) early

clean:
	rm -rf $(BUILD_DIR)
