# Clock tree and timing repair

source $::env(FLOW_DIR)/setup.tcl
load_stage $build/3_place.odb

# build the trees with leaves of eight at most, the library's fanout limit
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)

# the library's fanout limit, which the tree keeps
set fanout_limit 8

# Keep the scan-out gates as synthesized: the chain checks and the scan description name them, and
# setup repair rebuilt one of them under another name.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_scan_out.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Clock the SRAMs early. Their Liberty asks up to 0.64 ns of hold at the fast corner, and the tree
# gives their clock pins the registers' latency, so hold repair put delay cells on most SRAM inputs.
# Each SRAM clock pin moves up the buffers of its branch, never past a clock gate, by up to
# SRAM_CLOCK_LIFT levels, while the net it joins keeps within the fanout limit; buffers left
# without loads go.
proc lift_sram_clocks {levels} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  set lifted 0
  set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $srams {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![string match *CLK [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set target $net
      set steps 0
      # alone: the pin is the only load below the net it would join, so the buffers on the way go
      # and that net keeps its load count; else the net gains a load
      set alone 1
      while {$steps < $levels} {
        set driver [lindex [lmap term [$target getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
          break
        }
        set input [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set up [$input getNet]
        set alone [expr {$alone && [llength [$target getITerms]] == 2}]
        if {!$alone && [llength [$up getITerms]] - 1 >= $::fanout_limit} {
          break
        }
        set target $up
        incr steps
      }
      if {$target eq $net} {
        continue
      }
      $iterm disconnect
      $iterm connect $target
      incr moved
      incr lifted $steps
      # take out the buffers that drive nothing now
      while {[llength [$net getITerms]] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        set input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set above [$input getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $above
      }
    }
  }
  puts "cts: $moved SRAM clock pins moved up $lifted levels in all, $removed tree buffers left without loads taken out"
}
lift_sram_clocks $::env(SRAM_CLOCK_LIFT)

# A leaf buffer of the tree that clocks a single flip-flop buys it nothing but one buffer's delay:
# the flip-flop joins the net above in the buffer's place, which keeps that net's load count.
proc join_single_register_leaves {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set net [$output getNet]
    set loads [lmap term [$net getITerms] {expr {$term eq $output ? [continue] : $term}}]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_s?dfrbp} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set above [$input getNet]
    set load [lindex $loads 0]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $load connect $above
    incr joined
  }
  puts "cts: $joined single flip-flops of a leaf moved onto the net above, their leaf buffers taken out"
}
join_single_register_leaves

# read the constraints again so that port delays count from the tree
set clock_tree_built 1
read_constraints
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# Clock the lane buffers' read registers late. The SRAM's clock-to-output leaves too little of
# the period at 160 MHz, and the products after the registers have time to spare.
set skewed 0
foreach leaf [lsort -unique [lmap pin [get_pins -of_objects [get_cells -hierarchical $::env(READ_SKEW_REGS)] -filter "name == CLK"] {
  get_full_name [get_nets -of_objects $pin]
}]] {
  set loads [get_pins -of_objects [get_cells -hierarchical $::env(READ_SKEW_REGS)] -filter "name == CLK"]
  set loads [lmap pin $loads {expr {[get_full_name [get_nets -of_objects $pin]] eq $leaf ? $pin : [continue]}}]
  insert_buffer -buffer_cell $::env(READ_SKEW_CELL) -load_pins $loads -buffer_name read_skew -net_name read_skew
  incr skewed [llength $loads]
}
puts "cts: $skewed read registers clocked late behind $::env(READ_SKEW_CELL)"

estimate_parasitics -placement
report_stage 4_cts_tree

# repair setup, then hold with margin at both corners, keeping the setup margin in hold repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $reports/4_cts.skew
report_design_area
save_stage 4_cts
