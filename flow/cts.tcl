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

# Clock the lane buffers' read registers late. The SRAM's clock-to-output leaves too little of
# the period at 160 MHz, and the products after the registers have time to spare.
set skewed 0
foreach leaf [lsort -unique [lmap pin [get_pins -of_objects [get_cells -hierarchical $::env(READ_SKEW_REGS)] -filter "name == CLK"] {
  get_full_name [get_nets -of_objects $pin]
}]] {
  set loads [get_pins -of_objects [get_cells -hierarchical $::env(READ_SKEW_REGS)] -filter "name == CLK"]
  set loads [lmap pin $loads {expr {[get_full_name [get_nets -of_objects $pin]] eq $leaf ? $pin : [continue]}}]
  insert_buffer -buffer_cell $::env(READ_SKEW_CELL) -load_pins $loads -buffer_name read_skew -net_name read_skew
  incr skewed [llength $loads]
}
puts "cts: $skewed read registers clocked late behind $::env(READ_SKEW_CELL)"

estimate_parasitics -placement
report_stage 4_cts_tree

# repair setup, then hold with margin at both corners, keeping the setup margin in hold repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $reports/4_cts.skew
report_design_area
save_stage 4_cts
