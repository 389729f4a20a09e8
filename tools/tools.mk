# Tools of the implementation flow

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl

# floorplan, placement, clock tree and routing (OpenROAD's Tcl)
PNR_TOOL := laypnr
PNR_CMD = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# pictures of the layout (OpenROAD)
PICTURE_TOOL := openroad
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# layout merge into GDS
GDS_TOOL := klayout
GDS_CMD = $(GDS_TOOL) -zz -r

# settings of the router that OpenROAD lacks, sourced by every stage
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# simulation of netlists: the scan shift test and the power windows
SIM_TOOL := poppy
SIMULATOR = $(SIM_TOOL) sim
SIM_RANDOM_START = --two-state=random:{seed} --two-state-module $(DESIGN_TOP)
# random start of the step record's register cells alone, in runs that start from X
SIM_RECORD_START = --two-state=random:{seed} --two-state-module sg13g2_dfrbp_1
VERILATE_CMD = $(SIM_TOOL) verilate
FOUR_STATE_CMD = bash tools/four_state.sh

# equivalence of the routed netlist with the RTL
EQUIV_TOOL := eqcheck
