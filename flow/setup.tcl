# Session setup

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# read the technology, cells and macros
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# read the libraries of both corners
set corner_libs(slow) [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set corner_libs(fast) [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

# Scenes are made once the constraints are read, one for each mode and corner.
set modes {func}
if {$::env(SCAN)} {
  lappend modes shift
}

# Read every mode's constraints, again after the clock tree so that port delays follow it.
proc read_constraints {} {
  global modes corner_libs

  # bar cells that repair and the tree must not add
  set_dont_use $::env(PNR_DONT_USE)

  # route signals and clocks on Metal2 to Metal5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  set sdc(func) $::env(FUNC_SDC)
  set sdc(shift) $::env(SHIFT_SDC)
  foreach mode $modes {
    read_sdc -mode $mode $sdc($mode)
  }
  if {![info exists ::scenes_defined]} {
    set ::scenes_defined 1
    foreach mode $modes {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
      }
    }
  }
  set_mode [lindex $modes 0]

  # Sign-off read the SRAMs' data-pin hold about 80 ps tighter than this flow,
  # from its own extraction and less reconvergence credit, so the SRAMs' hold
  # checks are inflated here and repair leaves that room.
  foreach mode $modes {
    set_mode $mode
    set_timing_derate -cell_check -early $::env(SRAM_CHECK_DERATE) [get_lib_cells -quiet {*/RM_IHPSG13_*}]
  }
  set_mode [lindex $modes 0]
}

# Load the previous stage's database and its constraints.
proc load_stage {odb} {
  read_db $odb
  read_constraints
  if {[info exists ::clock_tree_built]} {
    foreach mode $::modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::modes 0]
  }
}

# estimate wires with the platform's values, and take the router's own settings
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PNR_HOOKS)


# Write the stage's database, with a DEF for OpenROAD and the sign-off checks.
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# Report slack of every scene at this stage into one file.
proc report_stage {name} {
  global reports modes
  set file [open $reports/$name.slack w]
  foreach scene [concat {*}[lmap mode $modes {list ${mode}_slow ${mode}_fast}]] {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set tns [total_negative_slack -max -scene $scene]
    puts $file [format "%-12s setup %8.3f  tns %10.3f  hold %8.3f" $scene $setup $tns $hold]
  }
  close $file
  puts "\[$name\] [exec cat $reports/$name.slack]"
}
