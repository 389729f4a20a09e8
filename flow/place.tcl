# Placement

source $::env(FLOW_DIR)/setup.tcl
load_stage $build/2_floorplan.odb

# place for wire length and timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# stitch the scan chains by place, then let the cells settle around them
if {$::env(SCAN)} {
  source $::env(SCAN_TCL)
  scan_stitch
  global_placement -incremental -density $::env(PLACE_DENSITY)
}

# add the spare cells, which the detailed placer legalizes with the rest
source $::env(FLOW_DIR)/spares.tcl
spares::place

# Release the lane rows' fences once the cells stand in them. The placer keeps every other cell
# out of a fenced area, and the buffers of the tree and of repair must stand among the lanes.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# buffer the ports, then repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_design_area
save_stage 3_place
