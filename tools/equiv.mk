# Equivalence of the routed netlist with the RTL, as make equiv EQUIV_ARGS='--rev HEAD'

EQUIV_NETLIST ?= $(BUILD_DIR)/6_final.v
EQUIV_ARGS ?=

.PHONY: equiv
equiv:
	bash tools/equiv.sh --netlist $(EQUIV_NETLIST) $(EQUIV_ARGS)
