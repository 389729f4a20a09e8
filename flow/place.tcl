# Placement

source $::env(FLOW_DIR)/setup.tcl
load_stage $build/2_floorplan.odb

# the nets that get fanout trees of their own, found while they are as synthesized
source $::env(FLOW_DIR)/fanout_trees.tcl
set tree_roots [fanout_trees::find_roots [ord::get_db_block] $::env(FANOUT_TREE_LOADS)]

# place for wire length and timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Put the solver link's port registers beside their pins and hold them there while the rest
# settles. Their port paths have no time for a wire across the band at 160 MHz.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_flops {}
foreach bterm [$block getBTerms] {
  if {![string match $::env(PORT_FLOP_PORTS) [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_s?dfrbpq_} [[$inst getMaster] getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {[$pin_box xMin] > ([$core xMin] + [$core xMax]) / 2 ?
      [$core xMax] - $width - round($::env(PORT_FLOP_INSET) * $dbu) : [$core xMin] + round($::env(PORT_FLOP_INSET) * $dbu)}]
    $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus LOCKED
    lappend port_flops $inst
  }
}
puts "place: [llength $port_flops] port registers beside their pins"

# stitch the scan chains by place, then let the cells settle around them
if {$::env(SCAN)} {
  source $::env(SCAN_TCL)
  scan_stitch
  global_placement -incremental -density $::env(PLACE_DENSITY)
}

# add the spare cells, which the detailed placer legalizes with the rest
source $::env(FLOW_DIR)/spares.tcl
spares::place

foreach inst $port_flops {
  $inst setPlacementStatus PLACED
}

# Release the lane rows' fences once the cells stand in them. The placer keeps every other cell
# out of a fenced area, and the buffers of the tree and of repair must stand among the lanes.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# build the fanout trees on the settled places; the detailed placer legalizes their cells
set index 0
foreach root $tree_roots {
  puts [fanout_trees::rebuild $block $root t$index]
  incr index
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
