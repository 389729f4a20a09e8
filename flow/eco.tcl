# Engineering change on the routed block

source $::env(FLOW_DIR)/setup.tcl
set clock_tree_built 1
load_stage $build/6_final.odb
read_spef $::env(ECO_SPEF)
report_stage 7_eco_before

# take the fill out and open an incremental route around the edits
remove_fillers
global_route -start_incremental

# make the change: the ECO's own edits, or else a round of timing repair
if {$::env(ECO_EDITS) ne ""} {
  puts "eco: sourcing $::env(ECO_EDITS)"
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# legalize the new and moved cells and route what they touch
detailed_placement
check_placement -verbose
global_route -end_incremental
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $reports/7_eco_antenna.rpt

save_stage 7_eco
write_verilog $build/7_eco.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
report_stage 7_eco
