# Synthesis of the block

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_NETLIST)

set_thread_count $::env(THREADS)

# read cells, macros and wires
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }

# keep every register of the source by its name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# read the source
read_rtl -top $top -language 1800-2017 $::env(RTL_FILES)

# gate enabled registers with the scan-enabled gate
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results
report_cell_usage > $::env(SYNTH_REPORT_DIR)/synth_cells.rpt
report_checks -path_count 20 -digits 3 > $::env(SYNTH_REPORT_DIR)/synth_paths.rpt
write_register_record $::env(SYNTH_REPORT_DIR)/synth_registers.tsv
write_netlist $out
