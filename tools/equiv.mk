# Equivalence of the routed netlist with the RTL, as make equiv EQUIV_ARGS='--rev HEAD'

EQUIV_NETLIST ?= $(BUILD_DIR)/6_final.v
EQUIV_WORK ?= build/equiv
EQUIV_ARGS ?=

.PHONY: equiv
equiv:
	bash tools/equiv.sh --netlist $(EQUIV_NETLIST) --design $(DESIGN_JSON) --work $(EQUIV_WORK) $(EQUIV_ARGS)
