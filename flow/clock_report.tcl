# Clock insertion delay

set corner $::env(REPORT_CORNER)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set libs(slow) [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set libs(fast) [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# Report nominal arrivals, without the on-chip variation derates, which only widen each one.
unset_timing_derate

proc summary {clock label pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
      error "clock report: no $clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "clock report: no $label of $clock"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-6s %-8s %-24s %6d %7.3f %7.3f %7.3f %7.3f" $::corner $clock $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

# split each clock's sinks into registers and SRAM clock pins
set sram_cells [list $::env(LANE_BUFFER_MACRO) $::env(COEF_MACRO)]
foreach clock {clk apb_clk} {
  set registers($clock) {}
  set macros($clock) {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    if {[get_property [$pin instance] ref_name] in $sram_cells} {
      lappend macros($clock) $pin
    } else {
      lappend registers($clock) $pin
    }
  }
}

# find the edge registers of the solver link and the strobe
foreach pin $registers(clk) {
  set register_pin([get_full_name [$pin instance]]) $pin
}
proc edge_registers {cells} {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[info exists ::register_pin($name)]} {
      lappend pins $::register_pin($name)
    }
  }
  return $pins
}
set link_inputs [edge_registers [get_fanout -from [get_ports {link_in_*}] -endpoints_only -only_cells]]
set link_outputs [edge_registers [get_fanin -to [get_ports {link_out_*}] -startpoints_only -only_cells]]
set strobe [edge_registers [get_fanout -from [get_ports step_strobe] -endpoints_only -only_cells]]
set read_registers [edge_registers [get_cells -hierarchical $::env(READ_SKEW_REGS)]]
set lane_buffers [lmap pin $macros(clk) {expr {[string match *.u_buf_* [get_full_name [$pin instance]]] ? $pin : [continue]}}]

set lines {}
foreach clock {clk apb_clk} {
  lappend lines [summary $clock registers $registers($clock)]
  if {[llength $macros($clock)]} {
    lappend lines [summary $clock "SRAM clock pins" $macros($clock)]
    lappend lines [summary $clock "registers and SRAMs" [concat $registers($clock) $macros($clock)]]
  }
}
lappend lines [summary clk "link input registers" $link_inputs]
lappend lines [summary clk "link output registers" $link_outputs]
lappend lines [summary clk "strobe register" $strobe]
lappend lines [summary clk "lane buffer SRAMs" $lane_buffers]
lappend lines [summary clk "lane read registers" $read_registers]

set file [open $::env(REPORT_DIR)/clock_$corner.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
