# Final checks, parasitics and reports

source $::env(FLOW_DIR)/setup.tcl
set clock_tree_built 1
load_stage $build/5_route.odb

# check the layout as it will be streamed
check_placement -verbose
check_antennas -report_file $reports/6_antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/6_grid_$net.rpt
}

# write the database before extraction, which drops the router's patches
save_stage 6_final
write_verilog $build/6_final.v

# time the extracted layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_final
report_clock_skew > $reports/6_final.skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.drv
report_design_area
