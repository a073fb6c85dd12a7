# bme: synthesis, layout and checks. Tool commands come from tools/tools.mk.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export DESIGN_TOP := bme

# Variant: base builds release 1.0, compact the derivative in the smaller outline (flow/variant_compact.tcl),
# and fast the 1.3 GHz grade in the compact outline (flow/variant_fast.tcl). Each has its own build folders
# and sign-off configurations, named after it.
VARIANT ?= base
export FLOW_VARIANT := $(VARIANT)
ifeq ($(VARIANT),base)
DESIGN_NAME := bme
VARIANT_FILES :=
else
DESIGN_NAME := bme_$(VARIANT)
VARIANT_FILES := flow/variant_$(VARIANT).tcl constraints/sram_hold.sdc
endif
# The grade's core period reaches synthesis, layout, the views and the own checks through the environment, and
# the bench through a copy of design.json in each build folder. The grade's sign-off configurations set it in
# their own modes, so that a run started without make reads it too.
ifeq ($(VARIANT),fast)
VARIANT_FILES += flow/variant_compact.tcl
export CORE_PERIOD_PS := 769
DESIGN_JSON = $(1)/design.json
else
DESIGN_JSON =
endif
# Revision 3: revision 2's sources with eco/rev3.patch, laid out fresh from synthesis (VARIANT=compact or fast,
# REVISION=3). Its build folders, flow settings and sign-off configurations add _rev3 to the grade's names.
REVISION ?= 1
BASE_RTL := $(sort $(wildcard rtl/*.sv))
RTL := $(BASE_RTL)
SIM_MODELS := $(wildcard rtl/sim/*.v)
REV3_SRC := build/rev3
ifeq ($(REVISION),3)
DESIGN_NAME := $(DESIGN_NAME)_rev3
export FLOW_VARIANT := $(VARIANT)_rev3
VARIANT_FILES += flow/variant_$(VARIANT)_rev3.tcl
RTL := $(addprefix $(REV3_SRC)/,$(BASE_RTL))
SIM_MODELS := $(addprefix $(REV3_SRC)/,$(SIM_MODELS))
DESIGN_JSON = $(1)/design.json
endif
export BUILD_DIR := build/$(DESIGN_NAME)
export NETLIST := $(BUILD_DIR)/synth/bme.v
# The leakage recovery ECO writes its database here
RECOVERY_DIR := build/$(DESIGN_NAME)_recovery
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_RECOVERY_CONFIG := signoff/$(DESIGN_NAME)_recovery.toml
POWER_SOURCES := signoff/$(DESIGN_NAME)_sources.toml
# Revision 3 keeps the grade's outline and grid, so its configurations take the grade's feed points, and
# make writes those of its own layout into the build folder to compare.
ifeq ($(REVISION),3)
GRADE_SOURCES := signoff/bme_$(VARIANT)_sources.toml
POWER_SOURCES := $(BUILD_DIR)/power_sources.toml
endif
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(VARIANT_FILES)
LOGS := $(BUILD_DIR)/logs

# A layout stage: its script, its log, and the tail of the log when it fails
define run_stage
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

.PHONY: all synth floorplan power scan place cts grt congestion route gds layout_image placement_image power_sources \
	signoff_slack signoff signoff-variant eco_image lint early check_floorplan versions ci ci-flow clean

all: gds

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
$(BUILD_DIR)/place.odb $(BUILD_DIR)/placed.def $(BUILD_DIR)/scan_chains.txt &: $(BUILD_DIR)/scan.odb flow/place.tcl flow/scan_stitch.tcl \
		$(FLOW_COMMON) constraints/func.sdc
	$(call run_stage,place)

cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl $(FLOW_COMMON) constraints/func.sdc
	$(call run_stage,cts)

grt: $(BUILD_DIR)/grt.odb
# The router's last congestion table must show no overflow on any layer.
$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/cts.odb flow/grt.tcl $(FLOW_COMMON) constraints/func.sdc
	$(call run_stage,grt)
	@awk '/Final congestion report/ {table = 1} table && /^Total/ {overflow = $$NF; table = 0} \
		END {exit overflow != 0}' $(LOGS)/grt.log \
		|| { echo "global route ends with overflow: $(BUILD_DIR)/reports/grt_congestion.rpt"; rm -f $@; exit 1; }

route: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/route.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: \
		$(BUILD_DIR)/grt.odb flow/route.tcl $(FLOW_COMMON) constraints/func.sdc
	$(call run_stage,route)

# Tightest areas of the global route and what stands in them
congestion: $(BUILD_DIR)/reports/congestion_map.rpt
$(BUILD_DIR)/reports/congestion_map.rpt: $(BUILD_DIR)/grt.odb scripts/congestion_map.tcl
	$(LAYOUT) scripts/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1 || { tail -20 $(LOGS)/congestion_map.log; exit 1; }
	@tail -14 $@

# Setup at SS and hold at FF by path group, on the global route of BUILD_DIR, or on the layout and
# extraction of a sign-off run's folder given as TIMING_FROM
TIMING_FROM ?=
.PHONY: timing-groups
timing-groups:
	@mkdir -p $(BUILD_DIR)/reports
	@for corner in SS FF; do \
		if [ -z "$(TIMING_FROM)" ]; then \
			report=$(BUILD_DIR)/reports/grt_groups_$$corner.rpt; \
			TIMING_DB=$(BUILD_DIR)/grt.odb TIMING_CORNER=$$corner TIMING_REPORT=$$report \
				$(LAYOUT) scripts/timing_groups.tcl > $(LOGS)/grt_groups_$$corner.log 2>&1; \
		else \
			report=$(TIMING_FROM)/timing_groups_$$corner.rpt; \
			TIMING_DB=$(TIMING_FROM)/layout/final.odb TIMING_SPEF=$(TIMING_FROM)/parasitics/$$corner.spef \
				TIMING_CORNER=$$corner TIMING_REPORT=$$report \
				openroad -no_init -exit scripts/timing_groups.tcl > $(TIMING_FROM)/timing_groups_$$corner.log 2>&1; \
		fi || exit 1; \
		cat $$report; \
	done

# GDS, layout picture and the chip's feed points
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) > $(LOGS)/gds.log 2>&1 \
		|| { tail -20 $(LOGS)/gds.log; exit 1; }

# Pictures of the recovered block, which is the one handed off: the routed layout, and the placement by unit
LAYOUT_IMAGE_GDS ?= $(RECOVERY_DIR)/final.gds
LAYOUT_IMAGE := doc/layout$(if $(VARIANT_FILES),_$(VARIANT)).png
layout_image: $(LAYOUT_IMAGE_GDS) scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd gds=$< -rd image=$(LAYOUT_IMAGE) -rd platform=$(PLATFORM_DIR)

PLACEMENT_IMAGE_DEF ?= $(RECOVERY_DIR)/final.def
placement_image: $(PLACEMENT_IMAGE_DEF) scripts/placement_image.py
	$(PYTHON_EXE) scripts/placement_image.py --def $< --platform $(PLATFORM_DIR) --image doc/placement_$(DESIGN_NAME).png \
		--title "$(DESIGN_NAME) placement"

# The chip's feed points on the routed block, for sign-off's drop analysis
power_sources: $(POWER_SOURCES)
$(POWER_SOURCES): $(BUILD_DIR)/final.def scripts/power_sources.tcl flow/settings.tcl
	LAYOUT_DEF=$< SOURCES_FILE=$@ openroad -no_init -exit scripts/power_sources.tcl

# design.json with the grade's core period, which the bench takes as its clock
build/%/design.json: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); clock = design["clocks"][0]; \
		clock["period_ns"] = clock["target_ns"] = $(CORE_PERIOD_PS) / 1000; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# Sign-off of the routed block: timing and electrical checks between layouts, and the whole run
SIGNOFF_OUT ?= build/signoff
signoff_slack: $(BUILD_DIR)/final.def $(POWER_SOURCES) $(call DESIGN_JSON,$(BUILD_DIR))
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --only slack,electrical,clocks -j 8 \
		--out $(SIGNOFF_OUT)/$(DESIGN_NAME)_slack

# The whole run on the closed and on the recovered block of each variant and on the ECO, spare and metal
# databases of the compact outline, then the project's own checks and the hand-off views. Each part runs even
# if another failed (make -k), and the call fails if any did.
# SIGNOFF_FLAGS takes --record or --release, which sign-off runs apart, and SIGNOFF_JOBS its job count.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
.PHONY: signoff-closed signoff-recovery
signoff:
	failed=0; \
	for target in "signoff-variant VARIANT=base" "signoff-variant VARIANT=compact" "signoff-variant VARIANT=fast" \
			"signoff-eco-variant VARIANT=compact" "signoff-eco-variant VARIANT=fast" \
			"signoff-spare-variant VARIANT=compact" "signoff-spare-variant VARIANT=fast" \
			"signoff-metal-variant VARIANT=compact" "signoff-metal-variant VARIANT=fast" \
			"signoff-variant VARIANT=compact REVISION=3" "signoff-variant VARIANT=fast REVISION=3" \
			"signoff-spare-variant VARIANT=compact REVISION=3" "signoff-spare-variant VARIANT=fast REVISION=3"; do \
		$(MAKE) -k $$target || failed=1; \
	done; test $$failed -eq 0

signoff-variant: signoff-closed signoff-recovery check_floorplan equiv-final own-checks vt-report views

signoff-closed: $(BUILD_DIR)/final.gds $(POWER_SOURCES) $(call DESIGN_JSON,$(BUILD_DIR))
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(DESIGN_NAME) \
		$(SIGNOFF_FLAGS)

signoff-recovery: $(RECOVERY_DIR)/final.gds $(POWER_SOURCES) $(call DESIGN_JSON,$(RECOVERY_DIR))
	signoff run $(SIGNOFF_RECOVERY_CONFIG) -D build=$(RECOVERY_DIR) -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/$(DESIGN_NAME)_recovery $(SIGNOFF_FLAGS)

# Checks
lint: $(RTL)
	verilator --lint-only -Wall --top-module bme $(RTL) $(SIM_MODELS)

early: $(BUILD_DIR)/placed.def $(call DESIGN_JSON,$(BUILD_DIR))
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.def

check_floorplan: $(BUILD_DIR)/placed.def $(BUILD_DIR)/scan_chains.txt scripts/check_floorplan.tcl $(FLOW_COMMON)
	openroad -no_init -exit scripts/check_floorplan.tcl

versions:
	@$(TOOL_VERSIONS)

# Function checks once, then each variant's flow through detailed routing with its checks
ci: lint
	signoff run signoff/bme.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function
	$(MAKE) reset-x-rtl reset-x-netlist
	$(MAKE) ci-flow VARIANT=base
	$(MAKE) views VARIANT=base VIEW_FROM=build/bme
	$(MAKE) ci-flow VARIANT=compact
	$(MAKE) ci-flow VARIANT=fast
	$(MAKE) eco-bench VARIANT=compact
	$(MAKE) lint REVISION=3
	$(MAKE) rev3-bench VARIANT=compact REVISION=3

ci-flow:
	$(MAKE) route
	python3 scripts/check_route.py $(LOGS)/route.log signoff/pending
	$(MAKE) check_floorplan
	$(MAKE) early
	$(MAKE) equiv-final
	$(MAKE) scan-shift vt-mix SCAN_LAYOUT=$(BUILD_DIR)/final.def VT_LAYOUT=$(BUILD_DIR)/final.def

clean:
	rm -rf $(BUILD_DIR) $(RECOVERY_DIR)

# Equivalence
# The newest netlist of the flow, or another one by EQUIV_NETLIST=FILE. The synthesis stages guide the proof
# and must come from the run that made the netlist.
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_STAGES ?= $(BUILD_DIR)/synth/stages
EQUIV_NETLIST ?= $(or $(wildcard $(BUILD_DIR)/final.v),$(EQUIV_DIR)/place.v)
EQUIV_RUN ?= $(EQUIV_DIR)/run-$(notdir $(basename $(EQUIV_NETLIST)))

.PHONY: equiv equiv-final
equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(EQUIV_CHECK) $(EQUIV_NETLIST) $(EQUIV_RUN) $(EQUIV_STAGES) $(RTL)

# The routed netlist, whether or not it was there when make started
equiv-final: $(BUILD_DIR)/final.v $(NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD_DIR)/final.v

$(EQUIV_DIR)/place.v: $(BUILD_DIR)/place.odb tools/equiv_netlist.tcl
	@mkdir -p $(EQUIV_DIR)
	EQUIV_DB=$< EQUIV_LAYOUT_NETLIST=$@ $(LAYOUT_NETLIST) > $(EQUIV_DIR)/place_netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/place_netlist.log; exit 1; }

# Own checks
# Each prints its PASS or FAIL line, keeps its log in CHECKS_DIR, and fails without a PASS line.
CHECKS_DIR := $(BUILD_DIR)/checks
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
	$(call own_check,reset_x_rtl,RESET-X,RESET-X,$(SIM_FOUR_STATE) reset_x_tb tests/reset_x_tb.sv $(RTL) $(SIM_MODELS) +design=rtl)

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

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(VT_CELL_MODELS)
	$(call own_check,scan_shift,SCAN-SHIFT,SCAN-SHIFT,$(SIM_SCAN_SHIFT) scan_shift_tb tests/scan_shift_tb.sv $(SCAN_NETLIST) $(GATE_MODELS) +chains=$(SCAN_CHAINS))

# Vt mix, against the leakage budget
VT_SLVT_MAX := 28
VT_RVT_MIN := 35
VT_LAYOUT ?= $(BUILD_DIR)/placed.def
RECOVERY_LAYOUT ?= $(RECOVERY_DIR)/final.def
VT_MIX_LINES := ^(VT-MIX|Vt mix|flavour|R?VT|LVT|SLVT)

VT_CHECK ?= vt_mix

vt-mix: $(VT_LAYOUT) scripts/vt_mix.tcl
	$(call own_check,$(VT_CHECK),$(VT_MIX_LINES),VT-MIX,VT_MIX_ARGS="-slvt_max $(VT_SLVT_MAX) $(VT_LAYOUT)" openroad -no_init -exit scripts/vt_mix.tcl)

vt-mix-recovery: $(RECOVERY_LAYOUT) scripts/vt_mix.tcl
	$(call own_check,vt_mix_recovery,$(VT_MIX_LINES),VT-MIX,VT_MIX_ARGS="-slvt_max $(VT_SLVT_MAX) -rvt_min $(VT_RVT_MIN) $(RECOVERY_LAYOUT)" openroad -no_init -exit scripts/vt_mix.tcl)

# Clock skew and insertion delay after clock tree synthesis
CLOCK_LAYOUT ?= $(BUILD_DIR)/cts.odb
CLOCK_SPEF ?=
CLOCK_REPORT_ARGS = $(if $(CLOCK_SPEF),-spef $(CLOCK_SPEF)) $(CLOCK_LAYOUT)

clock-report: $(CLOCK_LAYOUT) $(CLOCK_SPEF) scripts/clock_report.tcl
	$(call own_check,clock_report,^(CLOCK-REPORT|clock |core_clk |apb_clk ),CLOCK-REPORT,CLOCK_REPORT_ARGS="$(CLOCK_REPORT_ARGS)" $(call LAYOUT_AT,4) scripts/clock_report.tcl)

# Settling of scan_en between the last shift pulse and the first capture pulse, on sign-off's extraction at SS
SETTLE_LAYOUT ?= $(BUILD_DIR)/route.odb
SETTLE_SPEF ?=
SETTLE_WINDOW_PS ?= 6000
.PHONY: scan-enable-settle
scan-enable-settle: $(SETTLE_LAYOUT) $(SETTLE_SPEF) scripts/scan_enable_settle.tcl
	$(call own_check,scan_enable_settle,^(SCAN-EN-SETTLE|scan_en |scan flops |latest |worst ),SCAN-EN-SETTLE,SETTLE_ARGS="-window_ps $(SETTLE_WINDOW_PS) -spef $(SETTLE_SPEF) $(SETTLE_LAYOUT)" $(call LAYOUT_AT,4) scripts/scan_enable_settle.tcl)

# Worst paths by kind (between the clocks, from the reset pins, into the clock gates' enables) in each mode,
# setup at SS and hold at FF on sign-off's extraction, for the record of the test modes. A report: it judges
# nothing, but fails if a session fails or reports nothing.
PATHS_LAYOUT ?= $(BUILD_DIR)/route.odb
PATHS_SPEF_DIR ?=
PATHS_MODES ?= func shift capture atspeed
.PHONY: test-mode-paths
test-mode-paths: $(PATHS_LAYOUT) $(if $(PATHS_SPEF_DIR),$(PATHS_SPEF_DIR)/SS.spef) scripts/test_mode_paths.tcl
	@test -n "$(PATHS_SPEF_DIR)" || { echo "test-mode-paths needs PATHS_SPEF_DIR"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/test_mode_paths.txt
	@for mode in $(PATHS_MODES); do for corner in SS FF; do \
		log=$(CHECKS_DIR)/test_mode_paths_$${mode}_$$corner.log; \
		PATHS_ARGS="-mode $$mode -corner $$corner -spef $(PATHS_SPEF_DIR)/$$corner.spef $(PATHS_LAYOUT)" \
			$(call LAYOUT_AT,4) scripts/test_mode_paths.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		test $$(grep -c '^paths: ' $$log) -eq 5 || { echo "$$log: not five path lines"; exit 1; }; \
		test $$(grep -c '^clocks: ' $$log) -eq 2 || { echo "$$log: not two clock lines"; exit 1; }; \
		grep -h '^clocks: \|^paths: ' $$log >> $(CHECKS_DIR)/test_mode_paths.txt; \
	done; done
	@cat $(CHECKS_DIR)/test_mode_paths.txt

# Hand-off views
# The recovered database by default; VIEW_FROM names another routed build folder, such as the closed one.
# Abstract, netlist, the constraints of each mode in VIEW_MODES, and parasitics and a timing model at each
# corner, each step a session of its own at LAYOUT_THREADS, so they run one at a time. The routed database,
# its DEF and GDS, and the scan chain order are copied beside them.
VIEW_FROM ?= $(RECOVERY_DIR)
VIEWS_DIR := $(VIEW_FROM)/views
VIEWS_WORK := $(VIEW_FROM)/views_work
VIEW_CORNERS := ss ff tt
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ABSTRACT_INPUTS := --settings flow/settings.tcl --tech-lef $(TECH_LEF) --def $(VIEW_FROM)/final.def
# The tape-out line's databases also ship the constraints of the two capture modes.
VIEW_MODES ?= func shift
VIEW_FILES := $(VIEWS_DIR)/bme.lef $(VIEWS_DIR)/bme.v $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/bme_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/bme_$(corner).lib $(VIEWS_DIR)/bme_$(corner).spef) \
	$(VIEWS_DIR)/bme.odb $(VIEWS_DIR)/bme.def $(VIEWS_DIR)/bme.gds $(VIEWS_DIR)/scan_chains.txt

.PHONY: views check-abstract
.NOTPARALLEL: views
views: $(VIEW_FILES) check-abstract

# $(call run_view,LOG,VARIABLES): one session of the views script
define run_view
	@mkdir -p $(LOGS)
	BUILD_DIR=$(VIEW_FROM) $(2) $(LAYOUT) flow/views.tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

$(VIEWS_WORK)/bme_tool.lef $(VIEWS_DIR)/bme.v &: $(VIEW_FROM)/route.odb flow/views.tcl $(FLOW_COMMON)
	$(call run_view,views_abstract,VIEW_STEP=abstract)

# The abstract as shipped, with the reserved M7 tracks open
$(VIEWS_DIR)/bme.lef: $(VIEWS_WORK)/bme_tool.lef $(VIEW_FROM)/final.def flow/settings.tcl scripts/fix_abstract_m7.py \
		scripts/m7_tracks.py
	python3 scripts/fix_abstract_m7.py $< $@ $(ABSTRACT_INPUTS)

# A mode's constraints may source others from constraints/.
$(VIEWS_DIR)/bme_%.sdc: $(VIEW_FROM)/route.odb constraints/%.sdc $(wildcard constraints/*.sdc) flow/views.tcl $(FLOW_COMMON)
	$(call run_view,views_$*_sdc,VIEW_STEP=sdc VIEW_MODE=$*)

# The timing models take the functional constraints without their driving cells.
$(VIEWS_WORK)/func_views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@! grep -n set_driving_cell $@

# Parasitics and models take sign-off's extraction of the closed block for the recovered one, and the layout
# tool's own for any other (VIEW_SPEF_DIR empty).
VIEW_SPEF_DIR ?= $(if $(filter $(RECOVERY_DIR),$(VIEW_FROM)),$(RECOVERY_DIR)/closed/parasitics)
$(VIEWS_DIR)/bme_%.lib $(VIEWS_DIR)/bme_%.spef: $(VIEW_FROM)/route.odb $(VIEWS_WORK)/func_views.sdc flow/views.tcl \
		$(FLOW_COMMON) $(if $(VIEW_SPEF_DIR),$(VIEW_SPEF_DIR)/SS.spef)
	$(call run_view,views_$*,VIEW_STEP=timing VIEW_CORNER=$* VIEW_SPEF_DIR=$(VIEW_SPEF_DIR))

# Routed database, DEF, GDS and the chain order, as built
$(VIEWS_DIR)/bme.odb: $(VIEW_FROM)/route.odb
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/bme.def: $(VIEW_FROM)/final.def
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/bme.gds: $(VIEW_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@
VIEW_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
$(VIEWS_DIR)/scan_chains.txt: $(VIEW_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# M7 of the abstract: every reserved track open, every own track closed, the block's own M7 wires covered.
# CHECK_ABSTRACT names another abstract to judge.
CHECK_ABSTRACT ?= $(VIEWS_DIR)/bme.lef
check-abstract: $(CHECK_ABSTRACT)
	$(call own_check,check_abstract,^(ABSTRACT-M7|reserved|own|M7 wires|  ),ABSTRACT-M7,python3 scripts/check_abstract.py $(CHECK_ABSTRACT) $(ABSTRACT_INPUTS))

# Leakage recovery ECO
# Vt swaps by slack on the closed routed block, written as a database of its own. The closed block's DEF is
# kept beside it as the start of the frozen check, and sign-off's extraction of it times the swaps.
RECOVERY_FROM ?= $(BUILD_DIR)
RECOVERY_LOGS := $(RECOVERY_DIR)/logs
RECOVERY_PARASITICS ?= $(RECOVERY_DIR)/closed/parasitics

.PHONY: recovery recovery_gds vt-report
recovery: $(RECOVERY_DIR)/final.def

$(RECOVERY_DIR)/start.def: $(RECOVERY_FROM)/final.def
	@mkdir -p $(@D)
	cp $< $@

# Sign-off writes the same parasitics for every corner of the kit, one file each.
$(RECOVERY_DIR)/closed/parasitics/SS.spef: $(RECOVERY_FROM)/final.def $(POWER_SOURCES) $(call DESIGN_JSON,$(RECOVERY_FROM))
	@mkdir -p $(RECOVERY_LOGS)
	signoff run $(SIGNOFF_CONFIG) -D build=$(RECOVERY_FROM) --only parasitics -j 4 --out $(RECOVERY_DIR)/closed \
		> $(RECOVERY_LOGS)/closed_parasitics.log 2>&1 || { tail -20 $(RECOVERY_LOGS)/closed_parasitics.log; exit 1; }
	@for corner in SS FF TT; do test -s $(@D)/$$corner.spef || { echo "no $(@D)/$$corner.spef"; exit 1; }; done

RECOVERY_OUTPUTS := $(addprefix $(RECOVERY_DIR)/,route.odb final.def final.v)
$(RECOVERY_OUTPUTS) &: $(RECOVERY_FROM)/route.odb $(RECOVERY_PARASITICS)/SS.spef $(RECOVERY_DIR)/start.def \
		eco/recovery.tcl $(FLOW_COMMON) constraints/func.sdc
	@mkdir -p $(RECOVERY_LOGS)
	RECOVERY_FROM=$(RECOVERY_FROM) RECOVERY_PARASITICS=$(RECOVERY_PARASITICS) BUILD_DIR=$(RECOVERY_DIR) \
		$(call LAYOUT_AT,4) eco/recovery.tcl > $(RECOVERY_LOGS)/recovery.log 2>&1 \
		|| { tail -20 $(RECOVERY_LOGS)/recovery.log; exit 1; }
	@grep '^recovery: ' $(RECOVERY_LOGS)/recovery.log | tail -7

recovery_gds: $(RECOVERY_DIR)/final.gds
$(RECOVERY_DIR)/final.gds: $(RECOVERY_DIR)/final.def flow/stream_gds.py
	@mkdir -p $(RECOVERY_LOGS)
	klayout -zz -r flow/stream_gds.py -rd def=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) > $(RECOVERY_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(RECOVERY_LOGS)/gds.log; exit 1; }

# Vt mix of the closed and the recovered routed blocks
vt-report: $(RECOVERY_FROM)/final.def vt-mix-recovery
	$(MAKE) vt-mix VT_LAYOUT=$(RECOVERY_FROM)/final.def VT_CHECK=vt_mix_closed

# Revision 2
# A functional ECO on the recovered block of each grade of the compact outline (VARIANT=compact or fast). The
# revision-1 sources stay as they are: eco/rev2.patch changes a copy of the RTL, bench and model in ECO_SRC,
# and eco/rev2.tcl edits the recovered routed database into ECO_DIR.
ECO_SRC := build/rev2
ECO_DIR := build/$(DESIGN_NAME)_eco
ECO_FROM := $(RECOVERY_DIR)
ECO_CONFIG := signoff/$(DESIGN_NAME)_eco.toml
ECO_RTL := $(addprefix $(ECO_SRC)/,$(BASE_RTL))
ECO_LOGS := $(ECO_DIR)/logs
ECO_PERIOD_PS := $(or $(CORE_PERIOD_PS),833)

.PHONY: eco-src eco-synth eco eco-gds signoff-eco eco-checks equiv-eco eco-bench
eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: eco/rev2.patch $(BASE_RTL) $(wildcard rtl/sim/*.v tb/*.sv model/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/rev2.patch
	touch $@

# design.json of the patched sources at the grade's period
$(ECO_DIR)/design.json: design.json $(ECO_SRC)/patched
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); clock = design["clocks"][0]; \
		clock["period_ns"] = clock["target_ns"] = $(ECO_PERIOD_PS) / 1000; \
		patched = lambda name: "$(ECO_SRC)/" + name if name.split("/")[0] in ("rtl", "tb", "model") else name; \
		design["files"] = [patched(name) for name in design["files"]]; \
		design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]; \
		design["model"] = patched(design["model"]); \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# The patched design and bench alone, as CI runs them
eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/$(DESIGN_NAME)_eco_bench

# The patched RTL's own synthesis, which the equivalence checks compare with the ECO's netlist
eco-synth: $(ECO_DIR)/synth/bme.v
$(ECO_DIR)/synth/bme.v: $(ECO_SRC)/patched constraints/func.sdc tools/synth.tcl
	@mkdir -p $(ECO_DIR)/synth $(ECO_LOGS)
	$(SYNTHESIZE) $(ECO_DIR)/synth constraints/func.sdc $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/synth.log; exit 1; }

# The recovered block's DEF is the start of the frozen check.
$(ECO_DIR)/start.def: $(ECO_FROM)/final.def
	@mkdir -p $(@D)
	cp $< $@

eco: $(ECO_DIR)/final.def

# Edit step, into ECO_DIR/edit, with the final chain order
ECO_EDIT := $(ECO_DIR)/edit
ECO_EDIT_OUTPUTS := $(addprefix $(ECO_EDIT)/,route.odb final.def final.v) $(ECO_DIR)/scan_chains.txt
$(ECO_EDIT_OUTPUTS) &: $(ECO_FROM)/route.odb $(ECO_FROM)/final.def $(BUILD_DIR)/scan_chains.txt eco/rev2.tcl \
		$(FLOW_COMMON) constraints/func.sdc
	@mkdir -p $(ECO_LOGS)
	ECO_FROM=$(ECO_FROM) ECO_CHAINS=$(BUILD_DIR)/scan_chains.txt BUILD_DIR=$(ECO_DIR) ECO_STEP=edit \
		$(LAYOUT) eco/rev2.tcl > $(ECO_LOGS)/rev2.log 2>&1 || { tail -20 $(ECO_LOGS)/rev2.log; exit 1; }
	@grep -h '^rev2: [0-9]' $(ECO_LOGS)/rev2.log

# Sign-off's extraction of the edited layout, which times the timing step
ECO_PARASITICS := $(ECO_EDIT)/signoff/parasitics
$(ECO_EDIT)/design.json: $(ECO_DIR)/design.json
	cp $< $@

$(ECO_PARASITICS)/SS.spef: $(ECO_EDIT)/final.def $(ECO_EDIT)/design.json $(POWER_SOURCES)
	signoff run $(ECO_CONFIG) -D build=$(ECO_EDIT) --only parasitics -j 4 --out $(ECO_EDIT)/signoff \
		> $(ECO_LOGS)/edit_parasitics.log 2>&1 || { tail -20 $(ECO_LOGS)/edit_parasitics.log; exit 1; }
	@for corner in SS FF TT; do test -s $(@D)/$$corner.spef || { echo "no $(@D)/$$corner.spef"; exit 1; }; done

# Timing step: flavour swaps on paths below the guard, into ECO_DIR
ECO_OUTPUTS := $(addprefix $(ECO_DIR)/,route.odb final.def final.v)
$(ECO_OUTPUTS) &: $(ECO_EDIT_OUTPUTS) $(ECO_PARASITICS)/SS.spef
	ECO_FROM=$(ECO_FROM) ECO_CHAINS=$(BUILD_DIR)/scan_chains.txt BUILD_DIR=$(ECO_DIR) ECO_STEP=timing \
		ECO_PARASITICS=$(ECO_PARASITICS) $(LAYOUT) eco/rev2.tcl > $(ECO_LOGS)/rev2_timing.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/rev2_timing.log; exit 1; }
	@grep -h '^rev2: [0-9]' $(ECO_LOGS)/rev2_timing.log

eco-gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/stream_gds.py
	@mkdir -p $(ECO_LOGS)
	klayout -zz -r flow/stream_gds.py -rd def=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) > $(ECO_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

signoff-eco: $(ECO_DIR)/final.gds $(ECO_DIR)/start.def $(ECO_DIR)/synth/bme.v $(ECO_DIR)/design.json $(POWER_SOURCES)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(DESIGN_NAME)_eco $(SIGNOFF_FLAGS)

# The ECO's netlist against the patched RTL, guided by the stages of its own synthesis
equiv-eco: $(ECO_DIR)/final.v $(ECO_DIR)/synth/bme.v
	$(EQUIV_CHECK) $(ECO_DIR)/final.v $(ECO_DIR)/equiv/run-final $(ECO_DIR)/synth/stages $(ECO_RTL)

# The whole run on the ECO's database, then the own checks on it and its hand-off views
.PHONY: signoff-eco-variant reset-x-eco
signoff-eco-variant: signoff-eco eco-checks

ECO_CHECK_VARIABLES = CHECKS_DIR=$(ECO_DIR)/checks SCAN_LAYOUT=$(ECO_DIR)/final.def SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt \
	RECOVERY_LAYOUT=$(ECO_DIR)/final.def CLOCK_LAYOUT=$(ECO_DIR)/route.odb CLOCK_SPEF=$(ECO_PARASITICS)/SS.spef \
	VIEW_FROM=$(ECO_DIR) VIEW_CHAINS=$(ECO_DIR)/scan_chains.txt VIEW_SPEF_DIR=$(ECO_PARASITICS)
eco-checks: $(ECO_DIR)/final.gds
	$(MAKE) -k reset-x-eco scan-shift vt-mix-recovery clock-report equiv-eco views $(ECO_CHECK_VARIABLES)

reset-x-eco: $(ECO_SRC)/patched $(ECO_DIR)/synth/bme.v $(ECO_DIR)/final.v $(VT_CELL_MODELS)
	$(call own_check,reset_x_eco_rtl,RESET-X,RESET-X,$(SIM_FOUR_STATE) reset_x_tb tests/reset_x_tb.sv $(ECO_RTL) rtl/sim/*.v +design=rtl)
	$(call own_check,reset_x_eco_synth,RESET-X,RESET-X,$(SIM_GATE_LEVEL) reset_x_tb tests/reset_x_tb.sv $(ECO_DIR)/synth/bme.v $(GATE_MODELS) +design=synthesis)
	$(call own_check,reset_x_eco_netlist,RESET-X,RESET-X,$(SIM_GATE_LEVEL) reset_x_tb tests/reset_x_tb.sv $(ECO_DIR)/final.v $(GATE_MODELS) +design=netlist +stitched)

# The ECO's cells marked on the placement of its block
eco_image: $(ECO_DIR)/final.def $(ECO_DIR)/start.def scripts/placement_image.py
	$(PYTHON_EXE) scripts/placement_image.py --def $< --platform $(PLATFORM_DIR) --mark-from $(ECO_DIR)/start.def \
		--image doc/placement_$(DESIGN_NAME)_eco.png --title "$(DESIGN_NAME)_eco: revision 2"

# Spare-cell base
# The tape-out base of revision 1 on the recovered block of each grade of the compact outline (VARIANT=compact
# or fast): eco/spare.tcl adds spare groups in free sites and routes their tie nets.
SPARE_DIR := build/$(DESIGN_NAME)_spare
SPARE_FROM := $(RECOVERY_DIR)
SPARE_CONFIG := signoff/$(DESIGN_NAME)_spare.toml
SPARE_LOGS := $(SPARE_DIR)/logs
SPARE_PARASITICS := $(SPARE_DIR)/signoff/parasitics

.PHONY: spare spare-gds signoff-spare spare-checks signoff-spare-variant spare_image spare-report vt-mix-spares \
	reset-x-layout equiv-spare
spare: $(SPARE_DIR)/final.def

$(SPARE_DIR)/start.def: $(SPARE_FROM)/final.def
	@mkdir -p $(@D)
	cp $< $@

SPARE_OUTPUTS := $(addprefix $(SPARE_DIR)/,route.odb final.def final.v)
# Sign-off's extraction of the closed block times the guard, since the recovery and the guard keep its wires.
$(SPARE_OUTPUTS) &: $(SPARE_FROM)/route.odb $(RECOVERY_PARASITICS)/SS.spef eco/spare.tcl $(FLOW_COMMON) \
		constraints/func.sdc
	@mkdir -p $(SPARE_LOGS)
	SPARE_FROM=$(SPARE_FROM) SPARE_PARASITICS=$(RECOVERY_PARASITICS) BUILD_DIR=$(SPARE_DIR) \
		$(LAYOUT) eco/spare.tcl > $(SPARE_LOGS)/spare.log 2>&1 \
		|| { tail -20 $(SPARE_LOGS)/spare.log; exit 1; }
	@grep -h '^spare: [0-9]' $(SPARE_LOGS)/spare.log

# The chains are those of the closed block.
$(SPARE_DIR)/scan_chains.txt: $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

spare-gds: $(SPARE_DIR)/final.gds
$(SPARE_DIR)/final.gds: $(SPARE_DIR)/final.def flow/stream_gds.py
	@mkdir -p $(SPARE_LOGS)
	klayout -zz -r flow/stream_gds.py -rd def=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) > $(SPARE_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(SPARE_LOGS)/gds.log; exit 1; }

# Sign-off's extraction of the spare base, for the clock report, the views and the metal ECO's record
$(SPARE_PARASITICS)/SS.spef: $(SPARE_DIR)/final.def $(POWER_SOURCES) $(call DESIGN_JSON,$(SPARE_DIR))
	@mkdir -p $(SPARE_LOGS)
	signoff run $(SPARE_CONFIG) --only parasitics -j 4 --out $(SPARE_DIR)/signoff \
		> $(SPARE_LOGS)/parasitics.log 2>&1 || { tail -20 $(SPARE_LOGS)/parasitics.log; exit 1; }
	@for corner in SS FF TT; do test -s $(@D)/$$corner.spef || { echo "no $(@D)/$$corner.spef"; exit 1; }; done

signoff-spare: $(SPARE_DIR)/final.gds $(SPARE_DIR)/start.def $(NETLIST) $(POWER_SOURCES) $(call DESIGN_JSON,$(SPARE_DIR))
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(DESIGN_NAME)_spare $(SIGNOFF_FLAGS)

# Own checks on the spare base: the revision-1 netlist in the reset check, the chains of the closed block, the
# Vt mix with and without the spares, the clock on sign-off's extraction, and the hand-off views
SPARE_CHECK_VARIABLES = CHECKS_DIR=$(SPARE_DIR)/checks SCAN_LAYOUT=$(SPARE_DIR)/final.def \
	SCAN_CHAINS=$(SPARE_DIR)/scan_chains.txt RECOVERY_LAYOUT=$(SPARE_DIR)/final.def CLOCK_LAYOUT=$(SPARE_DIR)/route.odb \
	CLOCK_SPEF=$(SPARE_PARASITICS)/SS.spef VIEW_FROM=$(SPARE_DIR) VIEW_CHAINS=$(SPARE_DIR)/scan_chains.txt \
	VIEW_SPEF_DIR=$(SPARE_PARASITICS) RESET_X_NETLIST=$(SPARE_DIR)/final.v VIEW_MODES="func shift capture atspeed" \
	SETTLE_LAYOUT=$(SPARE_DIR)/route.odb SETTLE_SPEF=$(SPARE_PARASITICS)/SS.spef PATHS_LAYOUT=$(SPARE_DIR)/route.odb \
	PATHS_SPEF_DIR=$(SPARE_PARASITICS)
spare-checks: $(SPARE_DIR)/final.gds $(SPARE_DIR)/scan_chains.txt $(SPARE_PARASITICS)/SS.spef
	$(MAKE) -k reset-x-layout scan-shift vt-mix-recovery vt-mix-spares clock-report scan-enable-settle equiv-spare \
		spare-report test-mode-paths views \
		$(SPARE_CHECK_VARIABLES)

signoff-spare-variant: signoff-spare spare-checks

# Spares by region and kind, against the recovered block's free sites; SPARE_REPORT_DEF names another layout
SPARE_REPORT_DEF ?= $(SPARE_DIR)/final.def
spare-report: $(SPARE_REPORT_DEF) $(SPARE_DIR)/start.def scripts/spare_report.py
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_report.py --start $(SPARE_DIR)/start.def --def $(SPARE_REPORT_DEF) --platform $(PLATFORM_DIR) \
		> $(CHECKS_DIR)/spare_report.txt
	@cat $(CHECKS_DIR)/spare_report.txt

# The Vt mix without the spares
vt-mix-spares: $(RECOVERY_LAYOUT) scripts/vt_mix.tcl
	$(call own_check,vt_mix_without_spares,$(VT_MIX_LINES),VT-MIX,VT_MIX_ARGS="-slvt_max $(VT_SLVT_MAX) -rvt_min $(VT_RVT_MIN) -exclude spare_* $(RECOVERY_LAYOUT)" openroad -no_init -exit scripts/vt_mix.tcl)

# Four-state reset check of a routed netlist, scan chains stitched
RESET_X_NETLIST ?= $(RECOVERY_DIR)/final.v
reset-x-layout: $(RESET_X_NETLIST) $(VT_CELL_MODELS)
	$(call own_check,reset_x_layout,RESET-X,RESET-X,$(SIM_GATE_LEVEL) reset_x_tb tests/reset_x_tb.sv $(RESET_X_NETLIST) $(GATE_MODELS) +design=netlist +stitched)

# The spare base's netlist against the revision-1 RTL, guided by the stages of the revision-1 synthesis
equiv-spare: $(SPARE_DIR)/final.v $(NETLIST)
	$(EQUIV_CHECK) $(SPARE_DIR)/final.v $(SPARE_DIR)/equiv/run-final $(BUILD_DIR)/synth/stages $(RTL)

spare_image: $(SPARE_DIR)/final.def scripts/placement_image.py
	$(PYTHON_EXE) scripts/placement_image.py --def $< --platform $(PLATFORM_DIR) --spares \
		--image doc/placement_$(DESIGN_NAME)_spare.png --title "$(DESIGN_NAME)_spare: spare cells"

# Revision 2 in metal only
# eco/rev2_metal.tcl makes the edits of eco/rev2.tcl on the spare base, from spares alone, with the patched
# sources and their synthesis of the base-layer ECO.
METAL_DIR := build/$(DESIGN_NAME)_metal
METAL_CONFIG := signoff/$(DESIGN_NAME)_metal.toml
METAL_LOGS := $(METAL_DIR)/logs
METAL_PARASITICS := $(METAL_DIR)/signoff/parasitics

.PHONY: metal metal-gds metal-report signoff-metal metal-checks signoff-metal-variant equiv-metal metal_image
metal: $(METAL_DIR)/final.def

$(METAL_DIR)/start.def: $(SPARE_DIR)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(METAL_DIR)/design.json: $(ECO_DIR)/design.json
	@mkdir -p $(@D)
	cp $< $@

METAL_OUTPUTS := $(addprefix $(METAL_DIR)/,route.odb final.def final.v scan_chains.txt reports/spares_used.txt)
$(METAL_OUTPUTS) &: $(SPARE_DIR)/route.odb $(SPARE_DIR)/scan_chains.txt eco/rev2_metal.tcl $(FLOW_COMMON) \
		constraints/func.sdc
	@mkdir -p $(METAL_LOGS)
	ECO_FROM=$(SPARE_DIR) ECO_CHAINS=$(SPARE_DIR)/scan_chains.txt BUILD_DIR=$(METAL_DIR) ECO_STEP=edit \
		$(LAYOUT) eco/rev2_metal.tcl > $(METAL_LOGS)/rev2_metal.log 2>&1 || { tail -20 $(METAL_LOGS)/rev2_metal.log; exit 1; }
	@grep -h '^rev2: [0-9]' $(METAL_LOGS)/rev2_metal.log

metal-gds: $(METAL_DIR)/final.gds
$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def flow/stream_gds.py
	@mkdir -p $(METAL_LOGS)
	klayout -zz -r flow/stream_gds.py -rd def=$< -rd gds=$@ -rd platform=$(PLATFORM_DIR) > $(METAL_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(METAL_LOGS)/gds.log; exit 1; }

$(METAL_PARASITICS)/SS.spef: $(METAL_DIR)/final.def $(METAL_DIR)/design.json $(POWER_SOURCES)
	@mkdir -p $(METAL_LOGS)
	signoff run $(METAL_CONFIG) --only parasitics -j 4 --out $(METAL_DIR)/signoff \
		> $(METAL_LOGS)/parasitics.log 2>&1 || { tail -20 $(METAL_LOGS)/parasitics.log; exit 1; }
	@for corner in SS FF TT; do test -s $(@D)/$$corner.spef || { echo "no $(@D)/$$corner.spef"; exit 1; }; done

# New paths and the worst paths on sign-off's extraction, in a session of its own
metal-report: $(METAL_DIR)/reports/new_paths.rpt
$(METAL_DIR)/reports/new_paths.rpt: $(METAL_DIR)/route.odb $(METAL_PARASITICS)/SS.spef
	ECO_FROM=$(SPARE_DIR) ECO_CHAINS=$(SPARE_DIR)/scan_chains.txt BUILD_DIR=$(METAL_DIR) ECO_STEP=report \
		ECO_PARASITICS=$(METAL_PARASITICS) $(LAYOUT) eco/rev2_metal.tcl > $(METAL_LOGS)/rev2_metal_report.log 2>&1 \
		|| { tail -20 $(METAL_LOGS)/rev2_metal_report.log; exit 1; }
	@grep -h '^worst slack' $(METAL_LOGS)/rev2_metal_report.log

signoff-metal: $(METAL_DIR)/final.gds $(METAL_DIR)/start.def $(ECO_DIR)/synth/bme.v $(METAL_DIR)/design.json $(POWER_SOURCES)
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(DESIGN_NAME)_metal $(SIGNOFF_FLAGS)

# The metal ECO's netlist against the patched RTL, guided by the stages of its own synthesis. The proof pairs
# registers by name, so its copy of the netlist gives the used spare flops their registers' names.
$(METAL_DIR)/equiv/named.v: $(METAL_DIR)/final.v $(METAL_DIR)/reports/spares_used.txt scripts/rename_spares.py
	@mkdir -p $(@D)
	python3 scripts/rename_spares.py $(METAL_DIR)/reports/spares_used.txt $< $@

equiv-metal: $(METAL_DIR)/equiv/named.v $(ECO_DIR)/synth/bme.v
	$(EQUIV_CHECK) $(METAL_DIR)/equiv/named.v $(METAL_DIR)/equiv/run-final $(ECO_DIR)/synth/stages $(ECO_RTL)

METAL_CHECK_VARIABLES = CHECKS_DIR=$(METAL_DIR)/checks SCAN_LAYOUT=$(METAL_DIR)/final.def \
	SCAN_CHAINS=$(METAL_DIR)/scan_chains.txt RECOVERY_LAYOUT=$(METAL_DIR)/final.def CLOCK_LAYOUT=$(METAL_DIR)/route.odb \
	CLOCK_SPEF=$(METAL_PARASITICS)/SS.spef VIEW_FROM=$(METAL_DIR) VIEW_CHAINS=$(METAL_DIR)/scan_chains.txt \
	VIEW_SPEF_DIR=$(METAL_PARASITICS) RESET_X_NETLIST=$(METAL_DIR)/final.v VIEW_MODES="func shift capture atspeed" \
	SETTLE_LAYOUT=$(METAL_DIR)/route.odb SETTLE_SPEF=$(METAL_PARASITICS)/SS.spef PATHS_LAYOUT=$(METAL_DIR)/route.odb \
	PATHS_SPEF_DIR=$(METAL_PARASITICS)
metal-checks: $(METAL_DIR)/final.gds $(METAL_PARASITICS)/SS.spef $(ECO_SRC)/patched $(ECO_DIR)/synth/bme.v
	$(MAKE) -k reset-x-metal scan-shift vt-mix-recovery vt-mix-spares clock-report scan-enable-settle equiv-metal \
		metal-report test-mode-paths \
		spare-report views $(METAL_CHECK_VARIABLES) SPARE_REPORT_DEF=$(METAL_DIR)/final.def

reset-x-metal: $(ECO_SRC)/patched $(METAL_DIR)/final.v $(VT_CELL_MODELS)
	$(call own_check,reset_x_metal_netlist,RESET-X,RESET-X,$(SIM_GATE_LEVEL) reset_x_tb tests/reset_x_tb.sv $(METAL_DIR)/final.v $(GATE_MODELS) +design=netlist +stitched)

signoff-metal-variant: signoff-metal metal-checks

metal_image: $(METAL_DIR)/final.def scripts/placement_image.py
	$(PYTHON_EXE) scripts/placement_image.py --def $< --platform $(PLATFORM_DIR) --spares \
		--image doc/placement_$(DESIGN_NAME)_metal.png --title "$(DESIGN_NAME)_metal: revision 2 on spares"

# Revision 3
# eco/rev2.patch, eco/rev3.patch and eco/idle_bench.patch on a copy of the sources in build/rev3, which the
# flow of REVISION=3 synthesizes and lays out from the start.
.PHONY: rev3-src rev3-bench
rev3-src: $(REV3_SRC)/patched
$(REV3_SRC)/patched: eco/rev2.patch eco/rev3.patch eco/idle_bench.patch $(BASE_RTL) $(wildcard rtl/sim/*.v tb/*.sv model/*.sv)
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r rtl tb model $(REV3_SRC)/
	for patch in rev2 rev3 idle_bench; do patch -p1 -s -d $(REV3_SRC) < eco/$$patch.patch || exit 1; done
	touch $@

$(addprefix $(REV3_SRC)/,$(BASE_RTL) $(wildcard rtl/sim/*.v)): $(REV3_SRC)/patched
	@test -f $@

# design.json of the revision-3 sources at the grade's period, in each of its build folders
ifeq ($(REVISION),3)
$(NETLIST): $(REV3_SRC)/patched

$(BUILD_DIR)/design.json $(RECOVERY_DIR)/design.json $(SPARE_DIR)/design.json: design.json $(REV3_SRC)/patched
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open("design.json")); clock = design["clocks"][0]; \
		clock["period_ns"] = clock["target_ns"] = $(ECO_PERIOD_PS) / 1000; \
		patched = lambda name: "$(REV3_SRC)/" + name if name.split("/")[0] in ("rtl", "tb", "model") else name; \
		design["files"] = [patched(name) for name in design["files"]]; \
		design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]; \
		design["model"] = patched(design["model"]); \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@
endif

# The feed points of the revision-3 layout against the grade's
ifeq ($(REVISION),3)
$(BUILD_DIR)/power_sources.same: $(POWER_SOURCES) $(GRADE_SOURCES)
	grep -v '^#' $(POWER_SOURCES) > $@.layout
	grep -v '^#' $(GRADE_SOURCES) > $@.grade
	cmp -s $@.layout $@.grade || { echo "$(POWER_SOURCES) differs from $(GRADE_SOURCES)"; exit 1; }
	touch $@

signoff-closed signoff-recovery signoff-spare: $(BUILD_DIR)/power_sources.same
endif

# The revision-3 design and bench alone, as CI runs them
rev3-bench: $(BUILD_DIR)/design.json
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/$(DESIGN_NAME)_bench

# Clocks in an idle stretch of IDLE_NS after the workload: no SRAM clock edge and no edge behind a lane,
# fit or window gate. IDLE_SRC names another patched source tree to judge.
IDLE_NS ?= 2500
IDLE_SRC ?= $(REV3_SRC)
.PHONY: idle-clocks
idle-clocks: $(IDLE_SRC)/patched tests/idle_clocks.sv
	$(call own_check,idle_clocks,^(idle|IDLE-CLOCKS),IDLE-CLOCKS,$(SIM_FOUR_STATE) bme_tb --top idle_clocks $(addprefix $(IDLE_SRC)/,model/bme_model_pkg.sv tb/bme_tb_pkg.sv tb/bme_tb.sv $(BASE_RTL) $(wildcard rtl/sim/*.v)) tests/idle_clocks.sv +test=workload +idle_ns=$(IDLE_NS))

# Revision 2 with the bench patch alone, the failing input of the idle check
build/rev2_idle/patched: eco/rev2.patch eco/idle_bench.patch $(BASE_RTL) $(wildcard rtl/sim/*.v tb/*.sv model/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb model $(@D)/
	for patch in rev2 idle_bench; do patch -p1 -s -d $(@D) < eco/$$patch.patch || exit 1; done
	touch $@
