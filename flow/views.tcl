# Hand-off views

# Each corner's timing model is written in a session of its own, because with several corners
# loaded a model takes the slow corner's clock-to-output at the fast one too.
set corner $::env(VIEW_CORNER)
set build $::env(BUILD_DIR)
set views $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set libs(slow) [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set libs(typ) [concat $::env(CELL_LIB_TYP) $::env(MACRO_LIBS_TYP)]
set libs(fast) [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $build/6_final.odb

# Read the constraints without their driving cells, because the chip's own drivers are timed at
# the top, and a driving cell here would be counted into every arc of the model.
rename set_driving_cell chip_driving_cell
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename chip_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_model -library_name $::env(DESIGN_TOP)_$corner $views/$::env(DESIGN_TOP)_$corner.lib
puts "views: $views/$::env(DESIGN_TOP)_$corner.lib"

# write the layout views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
  write_verilog $views/$::env(DESIGN_TOP).v
  write_sdc $views/$::env(DESIGN_TOP).sdc
  file copy -force $build/6_final.spef $views/$::env(DESIGN_TOP).spef
  file copy -force $build/6_final.gds $views/$::env(DESIGN_TOP).gds
  puts "views: LEF, netlist, SDC, SPEF and GDS in $views"
}
