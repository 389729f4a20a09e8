# Fanout trees of the few nets with thousands of loads
#
# scan_en reaches 8,419 scan enables, and one tie cell the 7,759 reset pins of the registers that
# have no reset, since the library has no flip-flop without one. Timing-driven placement buffers
# such nets by slew and wire length alone, into chains 14 to 21 cells deep with about six loads a
# cell. These procedures take those buffers out once the cells have settled and build each net as
# a tree of inverters with eight loads a cell, the library's fanout limit: the sinks are cut by
# place into groups of eight, each group gets an inverter at its centre, and the inverters are
# grouped in turn. A tie cell at the root takes the polarity that the number of levels needs; any
# other root gets one more inverter where the levels are odd. The detailed placer legalizes the
# new cells, and repair treats the tree nets like any other.

namespace eval fanout_trees {
  variable fanout 8
}

# Drivers of the signal nets with at least min_loads loads that drive no clock pin, as
# {port NAME} or {inst NAME PIN}. Read before placement, while the nets are as synthesized.
proc fanout_trees::find_roots {block min_loads} {
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < $min_loads} {
      continue
    }
    set driver {}
    set clock 0
    set reset 0
    set tie 0
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver [list inst [[$iterm getInst] getName] $pin]
        set tie [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
      } elseif {$pin eq "CLK"} {
        set clock 1
      } elseif {$pin in {RESET_B SET_B}} {
        set reset 1
      }
    }
    foreach bterm [$net getBTerms] {
      set driver [list port [$bterm getName]]
    }
    # Clock nets are the clock tree's. Repair rebuilds a switching net at reset pins by its own
    # rule for nets that switching neighbours could upset, so such a net keeps repair's tree.
    if {$clock || $driver eq {} || ($reset && !$tie)} {
      continue
    }
    lappend roots $driver
  }
  return $roots
}

proc fanout_trees::driver_net {block root} {
  if {[lindex $root 0] eq "port"} {
    return [[$block findBTerm [lindex $root 1]] getNet]
  }
  return [[$block findInst [lindex $root 1]] findITerm [lindex $root 2]]
}

proc fanout_trees::is_repair_cell {inst} {
  return [expr {[regexp {^(rebuffer|fanout|load|max_|split|wire)} [$inst getName]] &&
    [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]}]
}

proc fanout_trees::signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
  error "fanout_trees: [$inst getName] has no signal [expr {$output ? "output" : "input"}]"
}

# Loads behind the net through the repair buffers and inverters on it, with the number of
# inverters on the way, and those cells.
proc fanout_trees::collect {net inverted sinks_var cells_var} {
  upvar 1 $sinks_var sinks $cells_var cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repair_cell $inst]} {
      lappend cells $inst
      set out [[signal_iterm $inst 1] getNet]
      if {$out ne "NULL"} {
        collect $out [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}] sinks cells
      }
    } else {
      lappend sinks [list $iterm $inverted]
    }
  }
}

# Cut nodes {x y iterm} into groups of at most size by halving along the longer side.
proc fanout_trees::partition {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set other [expr {1 - $axis}]
  set nodes [lsort -integer -index $axis $nodes]
  # Cut at a whole number of groups in the middle half, where the two halves' boxes are smallest:
  # a cut in a gap between sinks keeps each group's wires short.
  set groups [expr {($count + $size - 1) / $size}]
  set low [expr {max(1, $groups / 4)}]
  set high [expr {max($low, $groups - $groups / 4 - 1)}]
  set step [expr {max(1, ($high - $low) / 16)}]
  set best {}
  set best_cost {}
  for {set cut $low} {$cut <= $high && $cut < $groups} {incr cut $step} {
    set first [expr {$cut * $size}]
    set cost 0
    foreach part [list [lrange $nodes 0 $first-1] [lrange $nodes $first end]] {
      set along [lmap node $part {lindex $node $axis}]
      set across [lmap node $part {lindex $node $other}]
      set cost [expr {$cost + [lindex $along end] - [lindex $along 0] +
        [tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across]}]
    }
    if {$best eq {} || $cost < $best_cost} {
      set best $first
      set best_cost $cost
    }
  }
  set first $best
  return [concat [partition [lrange $nodes 0 $first-1] $size] [partition [lrange $nodes $first end] $size]]
}

proc fanout_trees::centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fanout_trees::new_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive nodes from one inverter a group, level by level, until at most fanout remain.
proc fanout_trees::build_levels {block tag nodes masters levels_var cells_var} {
  variable fanout
  upvar 1 $levels_var levels $cells_var cells
  set levels 0
  while {[llength $nodes] > $fanout} {
    set master [lindex $masters [expr {min($levels, [llength $masters] - 1)}]]
    set next {}
    set index 0
    foreach group [partition $nodes $fanout] {
      set x 0
      set y 0
      foreach node $group {
        set x [expr {$x + [lindex $node 0]}]
        set y [expr {$y + [lindex $node 1]}]
      }
      set x [expr {round(double($x) / [llength $group])}]
      set y [expr {round(double($y) / [llength $group])}]
      set name "fanout_tree_${tag}_${levels}_$index"
      set inst [new_cell $block $master $name $x $y]
      # nets are named apart from the cells, since parasitics files map both kinds of names
      set net [odb::dbNet_create $block "${name}_net"]
      [signal_iterm $inst 1] connect $net
      foreach node $group {
        [lindex $node 2] connect $net
      }
      set xs [lmap node $group {lindex $node 0}]
      set ys [lmap node $group {lindex $node 1}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      lappend spans($levels) $span
      lappend next [list $x $y [signal_iterm $inst 0]]
      lappend cells $inst
      incr index
    }
    set nodes $next
    incr levels
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach level [lsort -integer [array names spans]] {
    set list $spans($level)
    set sorted [lsort -integer $list]
    lappend ::fanout_trees::spans [format "level %d: %d cells, group span mean %.0f um, 90%% under %.0f um, max %.0f um" $level [llength $list] \
      [expr {[tcl::mathop::+ {*}$list] / double([llength $list]) / $dbu}] \
      [expr {[lindex $sorted [expr {int(0.9 * [llength $sorted])}]] / double($dbu)}] [expr {[lindex $sorted end] / double($dbu)}]]
  }
  return $nodes
}

# Rebuild the net of one root as an inverter tree; returns a line for the log.
proc fanout_trees::rebuild {block root tag} {
  set db [ord::get_db]
  set net [driver_net $block $root]
  if {[lindex $root 0] eq "inst"} {
    set net [$net getNet]
  }
  if {$net eq "NULL"} {
    error "fanout_trees: root $root drives no net"
  }
  set sinks {}
  set old_cells {}
  collect $net 0 sinks old_cells
  foreach sink $sinks {
    if {[lindex $sink 1]} {
      error "fanout_trees: [[[lindex $sink 0] getInst] getName] is behind an odd number of inverters of $root"
    }
  }
  set old_area 0
  foreach inst $old_cells {
    set master [$inst getMaster]
    set old_area [expr {$old_area + [$master getWidth] * [$master getHeight]}]
  }
  # take the old tree out and put every load on the root's net
  set old_nets {}
  foreach inst $old_cells {
    lappend old_nets [[signal_iterm $inst 1] getNet]
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
  }
  foreach inst $old_cells {
    odb::dbInst_destroy $inst
  }
  foreach old $old_nets {
    if {$old ne "NULL"} {
      odb::dbNet_destroy $old
    }
  }
  set nodes [lmap sink $sinks {concat [centre [lindex $sink 0]] [list [lindex $sink 0]]}]
  set driver_inst [expr {[lindex $root 0] eq "inst" ? [$block findInst [lindex $root 1]] : "NULL"}]
  set tie [expr {$driver_inst ne "NULL" && [string match sg13g2_tie* [[$driver_inst getMaster] getName]]}]
  # Leaves drive eight pins nearby; the levels above drive wires up to the die's width.
  set names {sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
  if {$tie} {
    # a constant switches never: small cells do at every level
    set names {sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}
  }
  set masters [lmap name $names {$db findMaster $name}]
  set cells {}
  set ::fanout_trees::spans {}
  set nodes [build_levels $block $tag $nodes $masters levels cells]
  if {$levels % 2 == 1} {
    if {$tie} {
      # the other tie cell in the root's place
      set other [expr {[[$driver_inst getMaster] getName] eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
      set box [$driver_inst getBBox]
      set name [$driver_inst getName]
      odb::dbInst_destroy $driver_inst
      set driver_inst [new_cell $block [$db findMaster $other] $name \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      [signal_iterm $driver_inst 1] connect $net
    } else {
      # one more inverter between the root and the top level
      set x [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 0}]] / double([llength $nodes]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / double([llength $nodes]))}]
      set name "fanout_tree_${tag}_${levels}_0"
      set inst [new_cell $block [lindex $masters end] $name $x $y]
      set top [odb::dbNet_create $block "${name}_net"]
      [signal_iterm $inst 1] connect $top
      foreach node $nodes {
        [lindex $node 2] connect $top
      }
      set nodes [list [list $x $y [signal_iterm $inst 0]]]
      lappend cells $inst
      incr levels
    }
  }
  foreach node $nodes {
    [lindex $node 2] connect $net
  }
  set new_area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set new_area [expr {$new_area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach line $::fanout_trees::spans {
    puts "fanout_trees: [lrange $root 1 end]: $line"
  }
  return [format "fanout_trees: %s: %d loads, %d cells (%.0f um2) behind it replaced by %d inverters (%.0f um2) in %d levels" \
    [lrange $root 1 end] [llength $sinks] [llength $old_cells] [expr {$old_area / double($dbu * $dbu)}] \
    [llength $cells] [expr {$new_area / double($dbu * $dbu)}] $levels]
}
