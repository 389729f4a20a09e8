# Power grid

# join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on Metal1 and vertical TopMetal1 straps from die edge to die edge
# The stacks from the rails to TopMetal1 keep to two cuts a layer, because a stack as wide as
# its strap would close Metal2 to Metal5 under every strap for signals.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) -pitch $::env(TM1_STRAP_PITCH) \
  -offset $::env(TM1_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# horizontal Metal5 straps that spread the taps' current across the lane rows and the band
# Each strap lies midway between two rails, clear of the rail stacks' Metal5 pads, with the VSS
# strap half a pitch from the VDD one. They stand in a grid of their own, because straps parallel
# to the rails in the rails' grid would leave the rows unconnected for the grid builder.
set spread_pitch [expr {$::env(M5_SPREAD_ROWS) * $row_height}]
set spread_spacing [expr {$spread_pitch / 2.0 - $::env(M5_SPREAD_WIDTH)}]
define_pdn_grid -name spread -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid spread -layer Metal5 -width $::env(M5_SPREAD_WIDTH) -pitch $spread_pitch \
  -offset [expr {$row_height / 2.0}] -spacing $spread_spacing
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# Metal5 straps across the SRAMs' Metal4 supply pins
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer Metal5 -width $::env(MACRO_M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) \
  -offset $::env(MACRO_M5_OFFSET)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# add five TopMetal1 taps a supply, under the chip's straps across the middle of the band
# The grid carries current well upright on TopMetal1 and poorly across on Metal5, so the taps
# stand in one row across the die and each feeds a column of about a fifth of its width.
set tap_mid [expr {($band_y0 + $band_y1) / 2.0}]
set tap_rows [dict create VDD [expr {$tap_mid + $::env(TAP_OFFSET)}] VSS [expr {$tap_mid - $::env(TAP_OFFSET)}]]
set tap_layer [[ord::get_db_tech] findLayer TopMetal1]
set sources [open $reports/power_sources.toml w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set tall [expr {[$box yMax] - [$box yMin]}]
      if {![$box isVia] && [$box getTechLayer] eq $tap_layer && $tall > ($y1 - $y0) * $dbu / 2} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set points {}
  if {[dict size $outline]} {
    # the reference table's taps, each of which must lie on one of this net's straps
    foreach row [dict get $outline tap] {
      lassign $row tap_net layer tx0 ty0 tx1 ty1
      if {$tap_net ne $name} {
        continue
      }
      if {$layer ne [$tap_layer getName]} {
        error "pdn: the reference tap of $name at $tx0 $ty0 is on $layer"
      }
      set left [expr {round($tx0 * $dbu)}]
      set right [expr {round($tx1 * $dbu)}]
      set on_strap 0
      foreach strap $straps {
        if {[lindex $strap 0] <= $left && $right <= [lindex $strap 1]} {
          set on_strap 1
        }
      }
      if {!$on_strap} {
        error "pdn: the reference tap of $name at $tx0 $ty0 lies on none of its straps"
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tap_layer $left [expr {round($ty0 * $dbu)}] $right [expr {round($ty1 * $dbu)}]
      $pin setPlacementStatus FIRM
      lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {($tx0 + $tx1) / 2.0}] [expr {($ty0 + $ty1) / 2.0}]]
    }
    if {[llength $points] != 5} {
      error "pdn: the reference table gives $name [llength $points] taps"
    }
  }
  for {set k 0} {$k < 5 && ![dict size $outline]} {incr k} {
    set target [expr {($x0 + ($x1 - $x0) * (2 * $k + 1) / 10.0) * $dbu}]
    set best {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$strap]
      }
    }
    lassign $best -> left right
    set y [expr {round([dict get $tap_rows $name] * $dbu)}]
    set half [expr {round($::env(TAP_LENGTH) * $dbu / 2.0)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tap_layer $left [expr {$y - $half}] $right [expr {$y + $half}]
    $pin setPlacementStatus FIRM
    lappend points [format {["TopMetal1", %.2f, %.2f]} [um [expr {($left + $right) / 2}]] [um $y]]
  }
  puts $sources "sources.$name = \[[join $points {, }]\]"
  puts "pdn: $name taps [join $points { }]"
}
close $sources

foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning -error_file $reports/grid_$name.rpt
}
