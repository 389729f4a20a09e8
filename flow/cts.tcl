# Clock tree and timing repair

source $::env(FLOW_DIR)/setup.tcl
load_stage $build/3_place.odb

# build the trees with leaves of eight at most, the library's fanout limit
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)

# read the constraints again so that port delays count from the tree
set clock_tree_built 1
read_constraints
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

estimate_parasitics -placement
report_stage 4_cts_tree

# repair setup, then hold with margin at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $reports/4_cts.skew
report_design_area
save_stage 4_cts
