# Power of the workload windows and clock gating

POWER_DIR ?= $(BUILD_DIR)/power
VERILATE_CMD ?= verilator
POWER_LIBS = $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)
export POWER_DIR VERILATE_CMD

.PHONY: power-windows gating

# Simulate the workload on the routed netlist and report power in its full-load,
# fundamental-only and idle windows.
power-windows: $(BUILD_DIR)/6_final.odb
	bash power/run_windows.sh

# Count the registers behind clock gates, then check that a netlist with every gate
# bypassed fails.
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
