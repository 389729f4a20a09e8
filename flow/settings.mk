# Flow settings by stage

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LANE_BUFFER_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist
COEF_MACRO := RM_IHPSG13_1P_512x32_c2_bm_bist
MACROS := $(LANE_BUFFER_MACRO) $(COEF_MACRO)
MACRO_LEFS := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
MACRO_GDS := $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
MACRO_LIBS_TYP := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
SIGNOFF_SDC_DIR := /opt/signoff

# design
DESIGN_TOP := dpb
RTL_FILES ?= rtl/dpb_pkg.sv $(sort $(filter-out rtl/dpb_pkg.sv,$(wildcard rtl/*.sv)))
# The one layout is closed at the 160 MHz grade's constraints; the specification's 130 MHz
# constraints time the same layout in sign-off. Both grades' files read one body a mode.
FUNC_SDC ?= constraints/dpb_160.func.sdc
SHIFT_SDC ?= constraints/dpb_160.shift.sdc
SDC_BODIES := constraints/dpb_func_body.sdc constraints/dpb_shift_body.sdc
SCAN_TCL ?= flow/scan.tcl
SCAN ?= 1
# The step record must outlast scan test, so its registers and their gate stay off the chains.
SCAN_KEEP_OFF := *u_record.*
THREADS ?= 8

# synthesis
SYNTH_EFFORT ?= 2
CLOCK_GATE_CELL := sg13g2_slgcp_1
CLOCK_GATE_MIN_BITS := 4
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllr* sg13g2_dlhr* sg13g2_antennanp
SYNTH_VARS := DESIGN_TOP SYNTH_EFFORT CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS SYNTH_DONT_USE

# floorplan
# Die, core, pins, supply taps and SRAM places of release 1.2, which the grade keeps as a
# drop-in (flow/outline_table.py); empty sizes the core from the synthesized cell area.
OUTLINE_TABLE := flow/release_1_2_outline.tsv
CORE_UTILIZATION := 62
CELL_AREA_GROWTH := 0.24
DIE_ASPECT := 1.5
CORE_MARGIN := 15
PLACE_SITE := CoreSite
CHANNEL_MIN := 60
COEF_GAP_MIN := 170
MACRO_HALO_X := 8
MACRO_HALO_Y := 10
EAST_PINS := clk rst_n step_strobe link_*
WEST_PINS := apb_* scan_*
CLOCK_PORT := clk
PIN_INSET := 20
PIN_LAYER_H := Metal3
PIN_LAYER_V := Metal2
ROOT_GATES := u_clock_root.u_gate_*
PNR_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# power grid
RAIL_WIDTH := 0.44
M5_SPREAD_WIDTH := 2.0
M5_SPREAD_ROWS := 8
TM1_STRAP_WIDTH := 6.0
TM1_STRAP_PITCH := 38.0
TM1_STRAP_OFFSET := 8
MACRO_M5_WIDTH := 1.2
MACRO_M5_PITCH := 12.6
MACRO_M5_OFFSET := 3
TAP_OFFSET := 15
TAP_LENGTH := 20
# Factor on the SRAMs' timing checks in the flow, for the hold that sign-off reads tighter.
# At 1.55 sign-off left the SRAM pins 0.119 ns of hold, more than they need.
SRAM_CHECK_DERATE := 1.4
FLOORPLAN_VARS := OUTLINE_TABLE SRAM_CHECK_DERATE CORE_UTILIZATION CELL_AREA_GROWTH DIE_ASPECT CORE_MARGIN CHANNEL_MIN COEF_GAP_MIN MACRO_HALO_X MACRO_HALO_Y \
  EAST_PINS WEST_PINS PIN_INSET PIN_LAYER_H PIN_LAYER_V ROOT_GATES PNR_DONT_USE RAIL_WIDTH \
  M5_SPREAD_WIDTH M5_SPREAD_ROWS TM1_STRAP_WIDTH TM1_STRAP_PITCH TM1_STRAP_OFFSET \
  MACRO_M5_WIDTH MACRO_M5_PITCH MACRO_M5_OFFSET TAP_OFFSET TAP_LENGTH SCAN SCAN_KEEP_OFF

# placement
PLACE_DENSITY := 0.70
# Sign-off reads the 160 MHz setup about 0.04 ns better than the flow's final timing
# (R7: +0.116 against +0.075 ns), so repair keeps 0.15 ns in hand. The 0.8 ns of earlier
# releases cost about 30,000 um2 of cells, and 1,583 ends never reached it.
SETUP_MARGIN := 0.15
# Spare cells, about 1.8% of the placed cells: a grid cluster within SPARE_REACH um of every
# point of the rows along x and along y, a flip-flop in every fourth grid cluster, and one
# cluster beside each SRAM's enable pins (doc/plan.rst, Spare cells)
SPARE_REACH := 200
SPARE_CELLS := sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 sg13g2_inv_2 sg13g2_inv_2 \
  sg13g2_mux2_2 sg13g2_buf_8 sg13g2_antennanp sg13g2_antennanp
SPARE_SRAM_CELLS := sg13g2_inv_2 sg13g2_and2_2 sg13g2_and2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_or2_2 \
  sg13g2_buf_4 sg13g2_antennanp sg13g2_antennanp sg13g2_antennanp
SPARE_FLOP := sg13g2_dfrbpq_1
SPARE_FLOP_EVERY := 4
SPARE_TIE_CELL := sg13g2_tielo
# Nets of at least this many loads outside the clock network get inverter trees of eight loads a
# cell once placement has settled (flow/fanout_trees.tcl): scan_en and the constant at the reset
# pins of registers without a reset. The core reset keeps repair's tree, which repair's rule for
# reset nets rebuilt whatever tree it was given.
FANOUT_TREE_LOADS := 1000
# registers on these ports stand this far (um) inside the core beside their pins
PORT_FLOP_PORTS := link_*
PORT_FLOP_INSET := 8
PLACE_VARS := FANOUT_TREE_LOADS PORT_FLOP_PORTS PORT_FLOP_INSET PLACE_DENSITY SETUP_MARGIN SPARE_REACH SPARE_CELLS SPARE_SRAM_CELLS SPARE_FLOP SPARE_FLOP_EVERY SPARE_TIE_CELL

# clock tree
CTS_CLUSTER_SIZE := 8
# Leaves span up to 80 um, so that they fill towards eight sinks. Wider leaves saved more
# buffers but moved the link registers' clock later than the chip's budget allows.
CTS_CLUSTER_DIAMETER := 80
CTS_MAX_SKEW := 0.15
CTS_BUFFERS := sg13g2_buf_8 sg13g2_buf_16
HOLD_MARGIN := 0.08
# the lane buffers' read registers, clocked late behind one more buffer on each of their leaves
READ_SKEW_REGS := *.u_lane.read_data_*
READ_SKEW_CELL := sg13g2_buf_2
# SRAM clock pins move up to this many buffers up the tree, for the SRAMs' hold (flow/cts.tcl).
# Three levels took 6,900 um2 of hold cells off; six levels added hold cells elsewhere.
SRAM_CLOCK_LIFT := 3
CTS_VARS := SRAM_CLOCK_LIFT READ_SKEW_REGS READ_SKEW_CELL CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_BUFFERS HOLD_MARGIN

# routing
ROUTE_ADJUST_M2 := 0.25
ROUTE_ADJUST_M3 := 0.25
ROUTE_ADJUST_UPPER := 0.1
ROUTE_ITERATIONS := 200
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_MARGIN := 10
# tied SRAM pins that one tie cell serves, the sign-off fanout limit
TIE_SHARE := 8
ROUTE_VARS := TIE_SHARE ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER ROUTE_ITERATIONS ANTENNA_CELL ANTENNA_MARGIN

# finish
PICTURE_WIDTH := 1600
FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
FINISH_VARS := FILL_CELLS PICTURE_WIDTH
