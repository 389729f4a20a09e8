# Engineering change sram_scan_hold on the routed base layout
#
# The patches in eco/sram_scan_hold apply to a copy of the sources under build/, so that rtl/,
# tb/ and the base scripts keep building the frozen base. The change script edits a copy of
# the base's routed database, and the rules of the main flow then build the GDS, pictures,
# views and checks of the changed layout in its own build folder.

ECO_NAME := sram_scan_hold
ECO_SOURCE := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_COPY := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_SOURCE)/*.patch))
ECO_COPY_FILES := $(RTL_FILES) $(wildcard tb/*) doc/interface.rst design.json
ECO_RTL_FILES := $(addprefix $(ECO_COPY)/,$(RTL_FILES))
ECO_CONFIG := signoff/dpb_$(ECO_NAME).toml

# the change script's settings: inverters more than this far apart in y (um) take separate buffers
ECO_GROUP_GAP := 150
ECO_VARS := ECO_GROUP_GAP
export ECO_GROUP_GAP

# The main flow's rules, run in the change's build folder on the patched copy. The changed
# database is taken as it is (make -o), so that no flow stage runs there.
ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
  DESIGN_JSON=$(ECO_COPY)/design.json POWER_DIR=$(ECO_BUILD)/power EQUIV_WORK=build/equiv-eco FOUR_STATE_DIR=build/four_state-eco \
  FLOW_GATE_ARGS="--drc 7_eco_drc.rpt --log 7_eco.log" -o $(ECO_BUILD)/6_final.odb

.PHONY: eco-copy eco-synth eco-layout eco-views eco-checks eco-equiv-base eco-ci

# Copy the sources, apply the patches, and point the copy's design description at the copy
eco-copy: $(ECO_COPY)/design.json

$(ECO_COPY)/design.json: $(ECO_PATCHES) $(ECO_COPY_FILES) $(ECO_SOURCE)/copy.py
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)
	@cp --parents $(ECO_COPY_FILES) $(ECO_COPY)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-copy: applying $$patch"; \
	  patch -s -p1 -d $(ECO_COPY) < $$patch || { echo "eco-copy: FAIL, $$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO_SOURCE)/copy.py design.json $(ECO_COPY) > $(ECO_COPY)/design.json.new
	@mv $(ECO_COPY)/design.json.new $(ECO_COPY)/design.json

ifneq ($(ECO_SUBMAKE),1)

# The change is redone when its script, its settings or the base layout change.
ECO_KEY := $(call checksum,$(ECO_SOURCE)/eco.tcl,$(FINISH_KEY) $(call values,$(ECO_VARS)))
$(shell mkdir -p $(ECO_BUILD); [ "$$(cat $(ECO_BUILD)/eco.key 2>/dev/null)" = "$(ECO_KEY)" ] || echo "$(ECO_KEY)" > $(ECO_BUILD)/eco.key)

# Synthesize the patched copy, the netlist that the change's sign-off compares with
eco-synth: eco-copy
	@echo "eco: make synth in $(ECO_BUILD)"
	@$(ECO_MAKE) synth

# Make the change on the base's final database, then its GDS and pictures
$(ECO_BUILD)/6_final.odb: LOG_DIR := $(ECO_BUILD)/logs
$(ECO_BUILD)/6_final.odb: REPORT_DIR := $(ECO_BUILD)/reports
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/eco.key $(BUILD_DIR)/6_final.odb
	@rm -rf $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/views $(ECO_BUILD)/pictures
	$(call run_stage,7_eco,BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(BUILD_DIR) $(PNR_CMD) $(ECO_SOURCE)/eco.tcl)

eco-layout: eco-synth $(ECO_BUILD)/6_final.odb
	@echo "eco: make gds pictures in $(ECO_BUILD)"
	@$(ECO_MAKE) gds pictures

# Hand-off views of the changed layout
eco-views: eco-layout
	@echo "eco: make views in $(ECO_BUILD)"
	@$(ECO_MAKE) views

# The project's own checks on the changed layout. The SRAM wrappers' rule is simulated on the
# base wrappers only.
eco-checks: eco-layout
	@echo "eco: make flow-gate floorplan-check scan-shift four-state gating power-modes clock-report equiv in $(ECO_BUILD)"
	@$(ECO_MAKE) flow-gate floorplan-check scan-shift four-state gating power-modes clock-report equiv

# The base's routed netlist must differ from the patched RTL, with scan_mode free.
eco-equiv-base: eco-copy $(BUILD_DIR)/6_final.odb
	@mkdir -p build/equiv-eco-base
	bash tools/equiv.sh --netlist $(BUILD_DIR)/6_final.v --design $(ECO_COPY)/design.json \
	  --work build/equiv-eco-base --no-self-test > build/equiv-eco-base/run.log 2>&1 || true
	@cat build/equiv-eco-base/run.log
	@if grep -q "FAIL, the netlist differs from the RTL" build/equiv-eco-base/run.log; then \
	  echo "eco-equiv-base: the base netlist differs from the patched RTL, as it must"; \
	else \
	  echo "eco-equiv-base: FAIL, the base netlist was not refused against the patched RTL"; exit 1; \
	fi

# The change in continuous integration: its configuration's lock, design and bench, the change
# script on the routed base, and the proofs
eco-ci: eco-copy eco-layout
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/ci/eco-bench
	@echo "eco: make flow-gate equiv in $(ECO_BUILD)"
	@$(ECO_MAKE) flow-gate equiv
	$(MAKE) --no-print-directory eco-equiv-base

endif
