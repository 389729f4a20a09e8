# Stand-alone constraints of one mode

set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set libs(slow) [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
set libs(fast) [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty $lib
  }
}
read_db $::env(BUILD_DIR)/6_final.odb

# time the mode as sign-off does, at the slow and fast corners with their parasitics
set source_sdc $::env([string toupper $mode]_SDC)
foreach corner {slow fast} {
  read_spef -name $corner $views/${top}_$corner.spef
}
set clock_tree_built 1
read_sdc -mode $mode $source_sdc
foreach corner {slow fast} {
  define_scene $corner -mode $mode -liberty $libs($corner) -spef $corner
}
set_propagated_clock [all_clocks]

# Take each clock's arrival at the register that the port budgets count from, at the corner where
# each check binds: late at the slow corner for setup, early at the fast corner for hold.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "views: $name has no clock tree, so no arrival to count port delays from"
  }
  set pin [lindex $words $at+1]
  set reference($name) $pin
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "views: no rising arrival of $name at [get_full_name $pin]: $text"
    }
    set arrival($name,$corner,early) $early
    set arrival($name,$corner,late) $late
  }
  puts [format "views: %s from %s, slow %.3f to %.3f ns, fast %.3f to %.3f ns" $name [get_full_name $pin] \
    $arrival($name,slow,early) $arrival($name,slow,late) $arrival($name,fast,early) $arrival($name,fast,late)]
}

# Run the mode's file again with every constraint command recorded, not applied. Queries still
# run, and each result keeps the words that made it, so that patterns stay patterns.
set constraint_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_load
  set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout group_path set_sense}
set query_commands {get_ports get_pins get_cells get_nets get_clocks all_clocks all_inputs all_outputs all_registers}
set query_words {}
set recorded {}

proc number {word} {
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [format %.6g $word]
  }
  return $word
}

proc object_words {word} {
  if {[dict exists $::query_words $word]} {
    return [dict get $::query_words $word]
  }
  if {[llength $word] == 0 || ![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> kind]} {
    return ""
  }
  set names [lmap object $word { get_full_name $object }]
  set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} $kind]
  return "\[$query [list $names]\]"
}

proc plain_words {words} {
  lmap word $words {
    set objects [object_words $word]
    expr {$objects ne "" ? $objects : [list [number $word]]}
  }
}

proc record {frame line} {
  lappend ::recorded [dict get $frame line] $line
}

# Drop the reference pin of a port delay, and count the delay from the clock pin instead.
proc port_delay {command words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list [join [concat $command [plain_words $words]]]]
  }
  set words [lreplace $words $at $at+1]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $words} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set value_at [lsearch -regexp $words {^-?[0-9.]+$}]
  set lines {}
  foreach side $sides {
    set arrival [dict get {max,input slow,late max,output slow,early min,input fast,early min,output fast,late} \
      $side,[expr {$command eq "set_input_delay" ? "input" : "output"}]]
    set shift $::arrival($clock,$arrival)
    set delay [lindex $words $value_at]
    set value [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    set side_words [lreplace $words $value_at $value_at [format %.3f $value]]
    if {"-$side" ni $side_words} {
      lappend side_words -$side
    }
    lappend lines [join [concat $command [plain_words $side_words]]]
  }
  return $lines
}

foreach command $query_commands {
  rename $command applied_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [applied_COMMAND {*}$args]
    if {[llength $result]} {
      dict set ::query_words $result "\[[join [concat COMMAND [plain_words $args]]]\]"
    }
    return $result
  }]
}
foreach command $constraint_commands {
  rename $command applied_$command
  if {$command in {set_input_delay set_output_delay}} {
    proc $command {args} [string map [list COMMAND $command] {
      set frame [info frame -1]
      foreach line [port_delay COMMAND $args] {
        record $frame $line
      }
    }]
  } else {
    proc $command {args} [string map [list COMMAND $command] {
      record [info frame -1] [join [concat COMMAND [plain_words $args]]]
    }]
  }
}
rename at_mean_arrival applied_at_mean_arrival
proc at_mean_arrival {clock} {
  list -clock $clock -reference_pin $::reference($clock)
}

# Put the body that a grade's file sources in place of its source line, so that its commands and
# comments are copied too. The helper stays out, because its procs are already loaded.
proc sdc_lines {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && ![string match $::env(SIGNOFF_SDC_DIR)/* $sourced]} {
      lappend lines {*}[sdc_lines $sourced]
    } else {
      lappend lines $line
    }
  }
  close $file
  return $lines
}
set lines [sdc_lines $source_sdc]
set copy $views/${top}_$mode.sdc.source
set file [open $copy w]
puts -nonewline $file [join [lmap line $lines { expr {[regexp {^\s*source\s} $line] ? "" : $line} }] \n]
close $file
source $copy
file delete $copy

foreach command [concat $query_commands $constraint_commands at_mean_arrival] {
  rename $command {}
  rename applied_$command $command
}

# write the recorded commands in the place of the lines that made them, with every comment
set by_line {}
foreach {number line} $recorded {
  dict lappend by_line $number $line
}
set output $views/${top}_$mode.sdc
set file [open $output w]
puts $file [lindex $lines 0]
puts $file "# generated by flow/view_sdc.tcl from $source_sdc"
puts $file "#"
puts $file "# Port delays count from the clock pins. The budgets count from the mean clock arrival at the"
puts $file "# registers, so each delay here holds the clock arrival at the register nearest that mean, at"
puts $file "# the corner where its check binds: an input's -max adds the late arrival at the slow corner"
puts $file "# and its -min the early arrival at the fast corner, and an output's -max takes off the early"
puts $file "# arrival at the slow corner and its -min the late arrival at the fast corner."
foreach clock [lsort [array names reference]] {
  puts $file [format "#   %-8s slow %.3f to %.3f ns, fast %.3f to %.3f ns" $clock \
    $arrival($clock,slow,early) $arrival($clock,slow,late) $arrival($clock,fast,early) $arrival($clock,fast,late)]
}
set blank 0
for {set number 2} {$number <= [llength $lines]} {incr number} {
  set text [string trim [lindex $lines $number-1]]
  if {[dict exists $by_line $number]} {
    puts $file [join [dict get $by_line $number] \n]
    set blank 0
  } elseif {[string match "#*" $text]} {
    puts $file $text
    set blank 0
  } elseif {$text eq "" && !$blank} {
    puts $file ""
    set blank 1
  }
}
puts $file [expr {$blank ? "# clock trees" : "\n# clock trees"}]
puts $file "set_propagated_clock \[all_clocks\]"
close $file
puts "views: $output, [llength $recorded] commands"
