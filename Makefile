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

# Equivalence
# The newest netlist of the flow, or another one by EQUIV_NETLIST=FILE. The synthesis stages guide the proof
# and must come from the run that made the netlist.
EQUIV_DIR ?= build/equiv
EQUIV_STAGES ?= $(BUILD_DIR)/synth/stages
EQUIV_NETLIST ?= $(or $(wildcard $(BUILD_DIR)/final.v),$(EQUIV_DIR)/place.v)
EQUIV_RUN ?= $(EQUIV_DIR)/run-$(notdir $(basename $(EQUIV_NETLIST)))

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(EQUIV_CHECK) $(EQUIV_NETLIST) $(EQUIV_RUN) $(EQUIV_STAGES) $(RTL)

$(EQUIV_DIR)/place.v: $(BUILD_DIR)/place.odb tools/equiv_netlist.tcl
	@mkdir -p $(EQUIV_DIR)
	EQUIV_DB=$< EQUIV_LAYOUT_NETLIST=$@ $(LAYOUT_NETLIST) > $(EQUIV_DIR)/place_netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/place_netlist.log; exit 1; }

# Own checks
# Each prints its PASS or FAIL line, keeps its log in CHECKS_DIR, and fails without a PASS line.
CHECKS_DIR ?= $(BUILD_DIR)/checks
SRAM_MODELS := rtl/sim/fakeregfile_128x64.v rtl/sim/fakeregfile_64x64.v

# $(call own_check,NAME,LINES,TAG,COMMAND): run COMMAND into NAME.log, show the LINES that match, pass on TAG PASS
define own_check
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): $(CHECKS_DIR)/$(1).log"
	@$(4) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
		grep -hE '$(2)' $(CHECKS_DIR)/$(1).log || tail -20 $(CHECKS_DIR)/$(1).log; \
		test $$status -eq 0 && grep -q '^$(3) PASS' $(CHECKS_DIR)/$(1).log
endef

.PHONY: own-checks reset-x-rtl reset-x-netlist scan-shift vt-mix vt-mix-recovery clock-report
own-checks: reset-x-rtl reset-x-netlist scan-shift vt-mix vt-mix-recovery clock-report

# Kit cell models for netlists
# The kit models only its RVT cells. The LVT and SLVT cells have the same functions, so their models are the
# RVT files with the module names changed and the shared primitives left out.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
VT_CELL_MODELS := $(foreach flavour,L SL,$(patsubst %.v,$(CHECKS_DIR)/cells/%_$(flavour).v,$(notdir $(RVT_CELL_MODELS))))
GATE_MODELS = $(RVT_CELL_MODELS) $(VT_CELL_MODELS) $(SRAM_MODELS)

$(CHECKS_DIR)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/^module \([A-Za-z0-9_]*_ASAP7_75t_\)R /module \1L /' $< > $@

$(CHECKS_DIR)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/^module \([A-Za-z0-9_]*_ASAP7_75t_\)R /module \1SL /' $< > $@

# Four-state reset check
reset-x-rtl:
	$(call own_check,reset_x_rtl,RESET-X,RESET-X,$(SIM_FOUR_STATE) reset_x_tb tests/reset_x_tb.sv $(RTL) rtl/sim/*.v +design=rtl)

reset-x-netlist: $(NETLIST) $(VT_CELL_MODELS)
	$(call own_check,reset_x_netlist,RESET-X,RESET-X,$(SIM_GATE_LEVEL) reset_x_tb tests/reset_x_tb.sv $(NETLIST) $(GATE_MODELS) +design=netlist)

# Scan shift through every chain of the stitched netlist
SCAN_LAYOUT ?= $(BUILD_DIR)/placed.def
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_NETLIST ?= $(CHECKS_DIR)/scan/bme.v

$(CHECKS_DIR)/scan/bme.v: $(SCAN_LAYOUT) scripts/def_to_verilog.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$(SCAN_LAYOUT) NETLIST_OUT=$@ openroad -no_init -exit scripts/def_to_verilog.tcl \
		> $(CHECKS_DIR)/scan/netlist.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan/netlist.log; exit 1; }

scan-shift: $(SCAN_NETLIST) $(VT_CELL_MODELS)
	$(call own_check,scan_shift,SCAN-SHIFT,SCAN-SHIFT,$(SIM_SCAN_SHIFT) scan_shift_tb tests/scan_shift_tb.sv $(SCAN_NETLIST) $(GATE_MODELS) +chains=$(SCAN_CHAINS))

# Vt mix, against the leakage budget
VT_SLVT_MAX := 28
VT_RVT_MIN := 35
VT_LAYOUT ?= $(BUILD_DIR)/placed.def
RECOVERY_LAYOUT ?= build/bme_recovery/final.def
VT_MIX_LINES := ^(VT-MIX|Vt mix|flavour|R?VT|LVT|SLVT)

vt-mix:
	$(call own_check,vt_mix,$(VT_MIX_LINES),VT-MIX,VT_MIX_ARGS="-slvt_max $(VT_SLVT_MAX) $(VT_LAYOUT)" openroad -no_init -exit scripts/vt_mix.tcl)

vt-mix-recovery:
	$(call own_check,vt_mix_recovery,$(VT_MIX_LINES),VT-MIX,VT_MIX_ARGS="-slvt_max $(VT_SLVT_MAX) -rvt_min $(VT_RVT_MIN) $(RECOVERY_LAYOUT)" openroad -no_init -exit scripts/vt_mix.tcl)

# Clock skew and insertion delay after clock tree synthesis
CLOCK_LAYOUT ?= $(BUILD_DIR)/cts.odb
CLOCK_SPEF ?=
CLOCK_REPORT_ARGS = $(if $(CLOCK_SPEF),-spef $(CLOCK_SPEF)) $(CLOCK_LAYOUT)

clock-report: LAYOUT_THREADS = 4
clock-report:
	$(call own_check,clock_report,^(CLOCK-REPORT|clock |core_clk |apb_clk ),CLOCK-REPORT,CLOCK_REPORT_ARGS="$(CLOCK_REPORT_ARGS)" $(LAYOUT) scripts/clock_report.tcl)
