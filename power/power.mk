# Power and IR drop by mode, and clock gating

POWER_DIR ?= $(BUILD_DIR)/power
VERILATE_CMD ?= verilator
POWER_LIBS = $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)

# supply and the specification's static drop limit
SUPPLY_VOLTS := 1.2
SUPPLY_VOLTS_SLOW := 1.08
SUPPLY_VOLTS_FAST := 1.32
SUPPLY_TAPS := 5
IR_LIMIT_PCT := 2.0
IR_LOAD_FACTOR := 1.25
export POWER_DIR VERILATE_CMD SIMULATOR SUPPLY_VOLTS SUPPLY_VOLTS_SLOW SUPPLY_VOLTS_FAST SUPPLY_TAPS IR_LIMIT_PCT IR_LOAD_FACTOR

# speed grades, each with its own design description and constraints
POWER_GRADES := 130 160
POWER_JSON_130 := design.json
POWER_FUNC_SDC_130 := constraints/dpb.func.sdc
POWER_SHIFT_SDC_130 := constraints/dpb.shift.sdc
POWER_JSON_160 := design_160.json
POWER_FUNC_SDC_160 := constraints/dpb_160.func.sdc
POWER_SHIFT_SDC_160 := constraints/dpb_160.shift.sdc
POWER_GRADE_TARGETS := $(addprefix power-modes-,$(POWER_GRADES))

.PHONY: power-windows power-modes $(POWER_GRADE_TARGETS) gating

# Simulate the workload and the scan shift on the routed netlist, and report power
# and IR drop in the full-load, fundamental-only, idle and scan shift modes, at each
# grade's clock in a folder of its own (power-130, power-160). Give a grade's files to
# the script alone and never to make, because the stage keys read FUNC_SDC and SHIFT_SDC.
power-windows power-modes: $(POWER_GRADE_TARGETS)

$(POWER_GRADE_TARGETS): power-modes-%: $(BUILD_DIR)/6_final.odb
	DESIGN_JSON=$(POWER_JSON_$*) FUNC_SDC=$(POWER_FUNC_SDC_$*) SHIFT_SDC=$(POWER_SHIFT_SDC_$*) \
	  POWER_DIR=$(BUILD_DIR)/power-$* bash power/run_windows.sh

# Count the registers behind clock gates, then check that a netlist with every gate
# bypassed fails, and one whose tied-off spare flip-flops lose their spare names.
gating: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(POWER_DIR)
	python3 power/gating.py $(BUILD_DIR)/6_final.v --liberty $(POWER_LIBS) --clocks clk apb_clk \
	  --root-gates '$(ROOT_GATES)' --report $(POWER_DIR)/gating.rpt
	@python3 power/gating.py $(BUILD_DIR)/6_final.v --liberty $(POWER_LIBS) --write-bypassed $(POWER_DIR)/bypassed.v
	@python3 power/gating.py $(POWER_DIR)/bypassed.v --liberty $(POWER_LIBS) --clocks clk apb_clk \
	  --root-gates '$(ROOT_GATES)' > $(POWER_DIR)/bypassed.log || true
	@if grep -q "FAIL: .* behind a clock gate" $(POWER_DIR)/bypassed.log; then \
	  echo "gating: the netlist with its gates bypassed fails as it must:"; grep FAIL $(POWER_DIR)/bypassed.log; \
	else \
	  echo "gating: FAIL: the netlist with its gates bypassed was not refused (see $(POWER_DIR)/bypassed.log)"; exit 1; \
	fi
	@sed 's/ spare_\([a-z0-9_]*\) (/ renamed_\1 (/' $(BUILD_DIR)/6_final.v > $(POWER_DIR)/renamed.v
	@python3 power/gating.py $(POWER_DIR)/renamed.v --liberty $(POWER_LIBS) --clocks clk apb_clk \
	  --root-gates '$(ROOT_GATES)' > $(POWER_DIR)/renamed.log || true
	@if grep -q "FAIL: registers clocked from other than" $(POWER_DIR)/renamed.log; then \
	  echo "gating: the netlist with its spare flip-flops renamed fails as it must:"; grep "FAIL: registers" $(POWER_DIR)/renamed.log; \
	else \
	  echo "gating: FAIL: tied-off flip-flops outside the spares were not refused (see $(POWER_DIR)/renamed.log)"; exit 1; \
	fi
