# Converter bank build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/settings.mk

BUILD_DIR ?= build/$(DESIGN_TOP)
DESIGN_JSON ?= design.json
REPORT_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
PICTURE_DIR := $(BUILD_DIR)/pictures
VIEW_DIR := $(BUILD_DIR)/views
FLOW_DIR := flow
SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v

include power/power.mk
-include tools/equiv.mk

export OUTLINE_TABLE BUILD_DIR DESIGN_JSON REPORT_DIR FLOW_DIR PICTURE_DIR VIEW_DIR SYNTH_NETLIST THREADS SCAN
export PLATFORM_DIR TECH_LEF CELL_LEF CELL_GDS MACRO_LEFS MACRO_GDS KLAYOUT_TECH RCX_RULES
export CELL_LIB_SLOW CELL_LIB_FAST CELL_LIB_TYP MACRO_LIBS_SLOW MACRO_LIBS_FAST MACRO_LIBS_TYP
export LANE_BUFFER_MACRO COEF_MACRO PLACE_SITE CLOCK_PORT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SIGNOFF_SDC_DIR RTL_FILES FUNC_SDC SHIFT_SDC SCAN_TCL
export $(SYNTH_VARS) $(FLOORPLAN_VARS) $(PLACE_VARS) $(CTS_VARS) $(ROUTE_VARS) $(FINISH_VARS)

# Stage keys
# A stage's key is a checksum of the key before it, the stage's scripts and its settings. The key
# file is rewritten only when the checksum changes, so make runs a stage again only when its
# inputs change in content, and then every stage after it.
values = $(foreach name,$(1),$(name)=$($(name)))
checksum = $(shell { echo '$(2)'; cat $(1); } | sha256sum | cut -c1-16)
write_key = $(shell mkdir -p $(BUILD_DIR); [ "$$(cat $(BUILD_DIR)/$(1).key 2>/dev/null)" = "$(2)" ] || echo "$(2)" > $(BUILD_DIR)/$(1).key)
SCAN_FILES := $(if $(filter 1,$(SCAN)),$(SCAN_TCL) $(SHIFT_SDC))

SYNTH_KEY := $(call checksum,$(RTL_FILES) $(FUNC_SDC) $(SDC_BODIES) tools/synth.tcl tools/tools.mk,$(call values,$(SYNTH_VARS)))
FLOORPLAN_KEY := $(call checksum,$(FLOW_DIR)/setup.tcl $(PNR_HOOKS) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(OUTLINE_TABLE) $(SCAN_FILES),$(SYNTH_KEY) $(call values,$(FLOORPLAN_VARS)))
PLACE_KEY := $(call checksum,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/fanout_trees.tcl,$(FLOORPLAN_KEY) $(call values,$(PLACE_VARS)))
CTS_KEY := $(call checksum,$(FLOW_DIR)/cts.tcl,$(PLACE_KEY) $(call values,$(CTS_VARS)))
ROUTE_KEY := $(call checksum,$(FLOW_DIR)/route.tcl $(FLOW_DIR)/ties.tcl,$(CTS_KEY) $(call values,$(ROUTE_VARS)))
FINISH_KEY := $(call checksum,$(FLOW_DIR)/finish.tcl,$(ROUTE_KEY) $(call values,$(FINISH_VARS)))
GDS_KEY := $(call checksum,$(FLOW_DIR)/gds.py,$(FINISH_KEY))

$(call write_key,synth,$(SYNTH_KEY))
$(call write_key,floorplan,$(FLOORPLAN_KEY))
$(call write_key,place,$(PLACE_KEY))
$(call write_key,cts,$(CTS_KEY))
$(call write_key,route,$(ROUTE_KEY))
$(call write_key,finish,$(FINISH_KEY))
$(call write_key,gds,$(GDS_KEY))

# Run one stage with its log, and note its run time.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): started $$(date +%T), log $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { echo "$(1): failed, see $(LOG_DIR)/$(1).log"; tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds" >> $(REPORT_DIR)/times.txt; \
	echo "$(1): done in $$seconds s"
endef

# Implementation flow
.PHONY: all synth floorplan place cts route finish gds pictures views clock-report area-report eco pnr-script

all: gds pictures

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
pictures: $(PICTURE_DIR)/layout.png
views: $(VIEW_DIR)/$(DESIGN_TOP).lef
	VIEW_TIMING_CMD="$(PNR_CMD)" python3 tests/view_check.py --views $(VIEW_DIR) --build $(BUILD_DIR) --top $(DESIGN_TOP) \
	  --spef $(VIEW_SPEF_slow) $(VIEW_SPEF_typ) $(VIEW_SPEF_fast) --capacitance $(VIEW_CAP_slow) $(VIEW_CAP_fast) \
	  --logs $(LOG_DIR) --self-test

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.key
	$(call run_stage,1_synth,SYNTH_REPORT_DIR=$(REPORT_DIR) SYNTH_SDC=$(FUNC_SDC) $(SYNTH_CMD))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.key | $(SYNTH_NETLIST)
	$(call run_stage,2_floorplan,$(PNR_CMD) $(FLOW_DIR)/floorplan.tcl)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.key | $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,3_place,$(PNR_CMD) $(FLOW_DIR)/place.tcl)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.key | $(BUILD_DIR)/3_place.odb
	$(call run_stage,4_cts,$(PNR_CMD) $(FLOW_DIR)/cts.tcl)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.key | $(BUILD_DIR)/4_cts.odb
	$(call run_stage,5_route,$(PNR_CMD) $(FLOW_DIR)/route.tcl)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/finish.key | $(BUILD_DIR)/5_route.odb
	$(call run_stage,6_finish,$(PNR_CMD) $(FLOW_DIR)/finish.tcl)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/gds.key | $(BUILD_DIR)/6_final.odb
	$(call run_stage,6_gds,$(GDS_CMD) $(FLOW_DIR)/gds.py)

$(PICTURE_DIR)/layout.png: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/picture.tcl
	@mkdir -p $(PICTURE_DIR)
	$(call run_stage,pictures,PICTURE_DEF=$(BUILD_DIR)/6_final.def $(PICTURE_CMD) $(FLOW_DIR)/picture.tcl)

# Hand-off views. The slow and fast parasitics are the extraction's with 12% more and 12% less
# capacitance, the spread between sign-off's parasitic corners.
VIEW_CAP_slow := 1.12
VIEW_CAP_fast := 0.88
VIEW_SPEF_slow := $(VIEW_DIR)/$(DESIGN_TOP)_slow.spef
VIEW_SPEF_typ := $(BUILD_DIR)/6_final.spef
VIEW_SPEF_fast := $(VIEW_DIR)/$(DESIGN_TOP)_fast.spef
VIEW_SCRIPTS := $(addprefix $(FLOW_DIR)/,views.tcl view_sdc.tcl view_lef.py)

$(VIEW_DIR)/$(DESIGN_TOP)_%.spef: $(BUILD_DIR)/6_final.gds $(FLOW_DIR)/corner_spef.py
	@mkdir -p $(VIEW_DIR)
	$(call run_stage,views_$*_spef,python3 $(FLOW_DIR)/corner_spef.py $(VIEW_SPEF_typ) $(VIEW_CAP_$*) $@)

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(BUILD_DIR)/6_final.gds $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_DIR)
	$(call run_stage,views_slow,VIEW_CORNER=slow VIEW_SPEF=$(VIEW_SPEF_slow) $(PNR_CMD) $(FLOW_DIR)/views.tcl)
	$(call run_stage,views_typ,VIEW_CORNER=typ VIEW_SPEF=$(VIEW_SPEF_typ) $(PNR_CMD) $(FLOW_DIR)/views.tcl)
	$(call run_stage,views_fast,VIEW_CORNER=fast VIEW_SPEF=$(VIEW_SPEF_fast) $(PNR_CMD) $(FLOW_DIR)/views.tcl)
	$(call run_stage,views_func_sdc,VIEW_MODE=func $(PNR_CMD) $(FLOW_DIR)/view_sdc.tcl)
	$(call run_stage,views_shift_sdc,VIEW_MODE=shift $(PNR_CMD) $(FLOW_DIR)/view_sdc.tcl)
	$(call run_stage,views_lef,python3 $(FLOW_DIR)/view_lef.py $(BUILD_DIR)/6_abstract.lef $(BUILD_DIR)/6_final.def $(TECH_LEF) $@)

# Size, pins and supply taps of the LEF view against release 1.2's, with planted faults that must fail
.PHONY: lef-compare
lef-compare: $(VIEW_DIR)/$(DESIGN_TOP).lef
	python3 tests/lef_compare.py $(VIEW_DIR)/$(DESIGN_TOP).lef --reference $(OUTLINE_TABLE) --self-test

# The 160 MHz grade against the 130 MHz design: only the core clock's period and the files that
# set it may differ
.PHONY: grade-check
grade-check:
	python3 tests/grade_check.py --self-test

# Clock insertion delay and skew at the slow and fast corners, with the link and strobe edge registers
clock-report: $(BUILD_DIR)/6_final.gds $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(FLOW_DIR)/clock_report.tcl
	$(call run_stage,clock_slow,REPORT_CORNER=slow REPORT_SPEF=$(VIEW_SPEF_slow) $(PNR_CMD) $(FLOW_DIR)/clock_report.tcl)
	$(call run_stage,clock_fast,REPORT_CORNER=fast REPORT_SPEF=$(VIEW_SPEF_fast) $(PNR_CMD) $(FLOW_DIR)/clock_report.tcl)
	@{ echo "# Clock arrivals in ns, nominal (no derates), on $(BUILD_DIR)/6_final.odb (finish key $$(cat $(BUILD_DIR)/finish.key)), flow commit $$(git rev-parse --short HEAD)"; \
	  echo "# corner clock    sinks                    count     min    mean     max    skew"; \
	  cat $(REPORT_DIR)/clock_slow.rpt $(REPORT_DIR)/clock_fast.rpt; } > $(REPORT_DIR)/clocks.rpt
	@cat $(REPORT_DIR)/clocks.rpt

# Standard-cell area by class and by stage, with the utilization of the final layout, as
# reports/area.rpt
AREA_REPORT ?= $(REPORT_DIR)/area.rpt
area-report: $(BUILD_DIR)/6_final.odb
	python3 $(FLOW_DIR)/area_report.py $(BUILD_DIR) --report $(AREA_REPORT)

# Engineering change on the final database, as make eco ECO_EDITS=fix.tcl; with no edits it
# runs a round of timing repair on the extracted wires
ECO_EDITS ?=
ECO_SPEF ?= $(BUILD_DIR)/6_final.spef
eco: $(BUILD_DIR)/6_final.odb
	$(call run_stage,7_eco,ECO_EDITS=$(ECO_EDITS) ECO_SPEF=$(ECO_SPEF) $(PNR_CMD) $(FLOW_DIR)/eco.tcl)

# Run a script of your own in the router with the flow's settings, as make pnr-script SCRIPT=x.tcl
pnr-script:
	$(PNR_CMD) $(SCRIPT)

# Picture of any stage's DEF, as make picture-3_place
picture-%: $(BUILD_DIR)/%.odb $(FLOW_DIR)/picture.tcl
	@mkdir -p $(PICTURE_DIR)
	$(call run_stage,picture-$*,PICTURE_DEF=$(BUILD_DIR)/$*.def $(PICTURE_CMD) $(FLOW_DIR)/picture.tcl)

# Simulation

# Benchmarks

# Sign-off
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/dpb.toml

.PHONY: bench bench-160 lock early sdc-check flow-gate floorplan-check scan-shift scan-hold-fault reset-sweep sram-rule four-state checks signoff ci

# Testbench on the RTL, its coverage and mutants, with the lock and the design description
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/bench

# The 160 MHz grade's lock, design description and testbench
GRADE_CONFIG := signoff/dpb_160.toml
bench-160:
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out build/ci/bench-160

# Project files against the locked ones, in both grades
lock:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock --out build/ci/lock
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock --out build/ci/lock-160

# Constraints and taps on the placed layout, in both grades
early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/ci/early
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(BUILD_DIR)/3_place.def --out build/ci/early-160

# The early run's constraint checks, on the routed layout in both grades, without the lock
sdc-check: $(BUILD_DIR)/6_final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only sdc,constrained,exceptions --out build/ci/sdc
	$(SIGNOFF) run $(GRADE_CONFIG) --only sdc,constrained,exceptions --out build/ci/sdc-160

# Routed layout: router DRC, slack, unrouted nets, grid and placement
flow-gate: $(BUILD_DIR)/6_final.odb
	python3 tests/flow_gate.py $(BUILD_DIR) $(FLOW_GATE_ARGS)

# Floorplan and scan targets, with planted faults that must fail
floorplan-check: $(BUILD_DIR)/6_final.odb
	python3 tests/floorplan_check.py $(BUILD_DIR)/6_final.def --self-test

# Scan shift through every chain of the routed netlist, and the SRAM hold through scan test
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SHIFT_ARGS ?= --hold pass
scan-shift: $(BUILD_DIR)/6_final.odb
	SIMULATOR="$(SIMULATOR)" SIM_RECORD_START="$(SIM_RECORD_START)" python3 tests/scan_shift/scan_shift.py $(BUILD_DIR)/6_final.v --work $(SCAN_SHIFT_DIR) $(SCAN_SHIFT_ARGS)

# The SRAM hold must fail on a copy of the routed netlist in which one SRAM's A_MEN follows the
# core in test mode, and the step record's check on a copy whose record gate opens in scan shift
SCAN_HOLD_FAULT_DIR ?= build/scan_hold_fault
SCAN_HOLD_FAULT_SRAM ?= u_coef_store.g_sram[2].u_sram.u_macro
SCAN_HOLD_FAULT_RECORD ?= u_sequencer.u_record.u_gate.u_cell
scan-hold-fault: $(BUILD_DIR)/6_final.odb
	python3 tests/scan_shift/plant_hold_fault.py $(BUILD_DIR)/6_final.v $(SCAN_HOLD_FAULT_DIR)/6_final.v \
	  --sram "$(SCAN_HOLD_FAULT_SRAM)" --pin A_MEN
	SIMULATOR="$(SIMULATOR)" SIM_RECORD_START="$(SIM_RECORD_START)" python3 tests/scan_shift/scan_shift.py $(SCAN_HOLD_FAULT_DIR)/6_final.v --work $(SCAN_HOLD_FAULT_DIR) \
	  --hold fail --hold-only
	python3 tests/scan_shift/plant_hold_fault.py $(BUILD_DIR)/6_final.v $(SCAN_HOLD_FAULT_DIR)/record/6_final.v \
	  --record-gate "$(SCAN_HOLD_FAULT_RECORD)"
	SIMULATOR="$(SIMULATOR)" SIM_RECORD_START="$(SIM_RECORD_START)" python3 tests/scan_shift/scan_shift.py $(SCAN_HOLD_FAULT_DIR)/record/6_final.v \
	  --work $(SCAN_HOLD_FAULT_DIR)/record --hold record-fail --hold-only

# The testbench's APB reset sweep (+test=reset_sweep) on the synthesized and routed netlists at both core clocks, and a copy of the
# routed netlist with the core's crossing clear in its test-mode bypass, which must fail
RESET_SWEEP_DIR ?= build/reset_sweep
reset-sweep: $(BUILD_DIR)/6_final.odb
	SIMULATOR="$(SIMULATOR)" SIM_RANDOM_START="$(SIM_RANDOM_START)" SIM_RECORD_START="$(SIM_RECORD_START)" python3 tests/reset_sweep/netlist_sweep.py \
	  synth=$(SYNTH_NETLIST) final=$(BUILD_DIR)/6_final.v --work $(RESET_SWEEP_DIR) --plant final

# The SRAM wrappers' A_BIST_EN rule, which fires at an edge and skips a cut between edges, and
# their enables held in scan mode, on both wrappers and on copies with one enable not held
SRAM_RULE_DIR ?= build/sram_rule
sram-rule:
	SIMULATOR="$(SIMULATOR)" bash tests/sram_rule/run.sh $(SRAM_RULE_DIR)

# No control output unknown after reset, in four-state simulation
four-state:
	$(FOUR_STATE_CMD)

# The project's own checks of the targets that sign-off does not measure
checks: flow-gate floorplan-check scan-shift reset-sweep sram-rule four-state gating power-modes-130 power-modes-160 clock-report equiv

# Whole sign-off of a clean build in both speed grades, side by side, each line marked with its
# configuration
SIGNOFF_GRADES := dpb dpb_160
signoff: gds views lef-compare grade-check checks scan-hold-fault
	@$(MAKE) --no-print-directory -j2 $(addprefix signoff-,$(SIGNOFF_GRADES))

.PHONY: $(addprefix signoff-,$(SIGNOFF_GRADES))
$(addprefix signoff-,$(SIGNOFF_GRADES)): signoff-%:
	@set -o pipefail; $(SIGNOFF) run signoff/$*.toml --out build/signoff-$* 2>&1 | sed -u 's/^/[$*] /'

# Continuous integration: bench, full flow, layout gates, equivalence, early sign-off, hand-off views
ci: bench bench-160 flow-gate floorplan-check early equiv scan-shift scan-hold-fault reset-sweep sram-rule four-state views lef-compare grade-check
