# Port timing of the routed design

set corner $::env(VIEW_CORNER)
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
read_db $::env(BUILD_DIR)/6_final.odb

# read the mode's clocks, case analysis, exceptions and derates, without port delays or drivers
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command applied_$command
  proc $command {args} {}
}
read_sdc $::env(FUNC_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename applied_$command $command
}
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# start and end each checked port at its clock pin's edge, with no uncertainty
set_clock_uncertainty 0 [all_clocks]
foreach {kind port clock load} $::env(VIEW_PORTS) {
  if {$kind eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $load [get_ports $port]
  } else {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
}

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no path for $args"
  }
  return [lindex $ends 0]
}

# Setup and hold take the block's derates, as the models' check arcs do.
foreach {kind port clock load} $::env(VIEW_PORTS) {
  if {$kind eq "output"} {
    continue
  }
  foreach edge {rise fall} {
    set from [list -${edge}_from [get_ports $port]]
    if {$kind eq "setup"} {
      set end [worst {*}$from -path_delay max]
      set edge_time [expr {[$end target_clk_time] * 1e9}]
      set value [expr {[get_property $end arrival] - [get_property $end required] + $edge_time}]
    } else {
      set end [worst {*}$from -path_delay min]
      set value [expr {[get_property $end required] - [get_property $end arrival]}]
    }
    puts [format "arc %s %s %s %s late %.5f" $kind $port $clock $edge $value]
  }
}

# Clock to output is nominal, as the models' delay arcs are, for the chip's own derates to scale.
unset_timing_derate
foreach {kind port clock load} $::env(VIEW_PORTS) {
  if {$kind ne "output"} {
    continue
  }
  foreach edge {rise fall} {
    foreach {side delay} {late max early min} {
      set end [worst -${edge}_to [get_ports $port] -path_delay $delay]
      puts [format "arc %s %s %s %s %s %.5f" $kind $port $clock $edge $side [get_property $end arrival]]
    }
  }
}

# read each stand-alone SDC as a mode of its own, without the helper
foreach {mode file} [expr {[info exists ::env(VIEW_SDCS)] ? $::env(VIEW_SDCS) : {}}] {
  read_sdc -mode alone_$mode $file
  puts "sdc $mode [llength [all_clocks]] clocks"
}
puts "timing done"
