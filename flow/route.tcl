# Routing

source $::env(FLOW_DIR)/setup.tcl
set clock_tree_built 1
load_stage $build/4_cts.odb

# keep tracks free on the crowded lower layers, so the detailed router has room at the pins
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

file delete -force $reports/5_congestion.rpt
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_global_route

# repair on global routes, rerouting only what the repairs touch
global_route -start_incremental
repair_design
source $::env(FLOW_DIR)/ties.tcl
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_repaired

# protect the gates that long wires reach
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose

# fill the rows before detailed routing, with plain fill cells only
filler_placement $::env(FILL_CELLS)
global_connect

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_antenna.rpt

save_stage 5_route
