# Power of the workload windows

set run $::env(POWER_RUN_DIR)

# read the kit at the typical corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIB_TYP) $::env(MACRO_LIBS_TYP)] {
  read_liberty $lib
}

# read the routed layout and its functional constraints
read_def $run/6_final.def
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# extract the wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $run/6_final.spef
read_spef $run/6_final.spef

# find the SRAMs
set srams {}
foreach lib $::env(MACRO_LIBS_TYP) {
  set macro [regsub {_(typ|slow|fast)_.*} [file tail $lib] {}]
  set srams [concat $srams [get_cells -filter "ref_name == $macro"]]
}
puts "power: [llength $srams] SRAMs"
if {[llength $srams] == 0} {
  error "power: no SRAM instances found"
}

# Read a SAIF file whose scope matches nothing, to show that annotation is checked.
read_saif -scope dpb_tb/absent $run/activity/full.saif
report_activity_annotation > $run/planted.annotation

# report each window
foreach window $::env(POWER_WINDOWS) {
  puts "power: $window window"
  read_saif -scope dpb_tb/dut $run/activity/$window.saif
  report_activity_annotation > $run/$window.annotation
  report_power -digits 6 > $run/power_$window.rpt
  report_power -digits 6 -instances $srams > $run/power_${window}_srams.rpt
  report_power -digits 6 -instances [get_cells *] > $run/power_${window}_instances.rpt
}
