# Hold every SRAM disabled in scan mode, in metal on spare cells

source $::env(FLOW_DIR)/setup.tcl
set clock_tree_built 1
load_stage $::env(ECO_BASE)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# note a net whose wires must be routed again
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Take the free spare nearest to a point, of the cells that match the pattern. A spare is free
# while its output is open, or for a diode while its pin is.
proc take_spare {pattern x y} {
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    }
    if {[string match *antenna* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
      set free 0
    }
    if {!$free} continue
    lassign [center [$inst getBBox]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $pattern is left"
  }

  # release the spare and its tie nets from don't-touch, so that they can be connected
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $best
}

# move a spare's input from its tie net to a net of the design
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc connect_output {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

# open an incremental route with the base's layer settings, before any edit
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -start_incremental

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
puts "eco: [llength $spares] spare cells in the base"

# Gate both enables of each SRAM beside its pins: the enable AND NOT scan_mode, from one inverter
# of scan_mode and two AND gates.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set inverters {}
set index 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  lassign [center [[$macro findITerm A_MEN] getBBox]] x y
  set inverter [take_spare sg13g2_inv_* $x $y]
  set held_n [odb::dbNet_create $block eco_scan_mode_n_$index]
  connect_output $inverter Y $held_n
  lappend inverters $inverter

  foreach pin {A_MEN A_BIST_MEN} {
    set gate [take_spare sg13g2_and2_* $x $y]
    set sram_pin [$macro findITerm $pin]
    set enable [$sram_pin getNet]
    set held [odb::dbNet_create $block eco_[string tolower $pin]_$index]
    touch $enable
    $sram_pin disconnect
    connect_input $gate A $enable
    connect_input $gate B $held_n
    connect_output $gate X $held
    $sram_pin connect $held
    puts "eco: [$macro getName] $pin from [$enable getName] through [$gate getName] at [um $x] [um $y]"
  }
  incr index
}

# Group the inverters by height, eight at most to a group, and drive each group from the spare
# buffer nearest its middle.
set ordered [lsort -command {apply {{a b} {
  expr {[lindex [center [$a getBBox]] 1] - [lindex [center [$b getBBox]] 1]}
}}} $inverters]
set groups {}
set group {}
set last_y ""
foreach inverter $ordered {
  set y [lindex [center [$inverter getBBox]] 1]
  if {[llength $group] == 8 || ($last_y ne "" && $y - $last_y > $::env(ECO_GROUP_GAP) * $dbu)} {
    lappend groups $group
    set group {}
  }
  lappend group $inverter
  set last_y $y
}
lappend groups $group

# Drive the group buffers from a root buffer beside the scan_mode pin, which keeps the long
# wires off the port's own net.
set port [$block findBTerm scan_mode]
set port_net [$port getNet]
lassign [center [$port getBBox]] px py
set root [take_spare sg13g2_buf_* $px $py]
set root_net [odb::dbNet_create $block eco_scan_mode]
connect_input $root A $port_net
connect_output $root X $root_net
puts "eco: scan_mode through [$root getName] at [um $px] [um $py]"

set number 0
foreach group $groups {
  set sx 0
  set sy 0
  foreach inverter $group {
    lassign [center [$inverter getBBox]] x y
    incr sx $x
    incr sy $y
  }
  set x [expr {$sx / [llength $group]}]
  set y [expr {$sy / [llength $group]}]
  set buffer [take_spare sg13g2_buf_* $x $y]
  set net [odb::dbNet_create $block eco_scan_mode_$number]
  connect_input $buffer A $root_net
  connect_output $buffer X $net
  foreach inverter $group {
    connect_input $inverter A $net
  }
  puts "eco: group $number of [llength $group] inverters from [$buffer getName] at [um $x] [um $y]"
  incr number
}

# Drop the wires of every touched net and route them again, leaving the rest as it is.
proc reroute {} {
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $::touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/7_eco_drc.rpt -verbose 1
}
reroute

# Protect the gates of any net that breaks an antenna rule with the spare diodes beside them, and
# route those nets again. The antenna check's report lists only the nets that break a rule.
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $reports/7_eco_antenna.rpt
  set found [regexp -all -inline -line {^Net: (\S+)} [exec cat $reports/7_eco_antenna.rpt]]
  set violated [lsort -unique [lmap {line name} $found {set name}]]
  if {[llength $violated] == 0} break
  if {$round == 3} {
    error "eco: antenna rules still broken after two rounds of diodes: $violated"
  }
  global_route -start_incremental
  set ::touched [dict create]
  foreach name $violated {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [center [$iterm getBBox]] x y
      set diode [take_spare sg13g2_antennanp $x $y]
      [$diode findITerm A] connect $net
      touch $net
      puts "eco: [$diode getName] on [$net getName] at [um $x] [um $y]"
    }
  }
  reroute
}

# write the changed layout as the final database of the change
save_stage 6_final
write_verilog $build/6_final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_final
report_clock_skew > $reports/6_final.skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.drv
