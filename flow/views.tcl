# Hand-off views

# Each corner's timing model is written in a session of its own, because with several corners
# loaded a model takes the slow corner's clock-to-output at the fast one too.
set corner $::env(VIEW_CORNER)
set build $::env(BUILD_DIR)
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)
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

# time the model on the corner's own parasitics
read_spef $::env(VIEW_SPEF)
puts "views: $corner corner, parasitics $::env(VIEW_SPEF)"

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
puts "views: $views/${top}_$corner.lib"

# write the layout views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/6_abstract.lef
  write_verilog $views/$top.v
  write_verilog -include_pwr_gnd $views/${top}_pg.v
  file copy -force $build/6_final.gds $views/$top.gds
  puts "views: abstract, netlists and GDS in $views"
}
