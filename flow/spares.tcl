# Spare cells

# Spare cells serve a later change made in metal only. Each cluster holds the gates that a
# typical fix needs, with every input tied low and every output open. Grid clusters stand on a
# regular grid over the rows, and one SRAM cluster stands beside the control pins of each SRAM.
# Gates and ties are don't-touch, so repair leaves them. Flip-flops stay free, because the tree
# builder stops at a don't-touch flip-flop, and their clock is tied off instead.

namespace eval spares {}

proc spares::um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spares::dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Tell whether a stretch of row from x to x + width at y lies clear of every macro and its halo.
proc spares::clear {x y width} {
  foreach box $::spares::keepouts {
    lassign $box left bottom right top
    if {$x + $width >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 0
    }
  }
  return 1
}

# Create one cluster of the given cells around a point, with a tie cell for every eight inputs.
proc spares::cluster {name cells x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set members {}
  set inputs {}
  set offset 0
  foreach cell $cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: the library has no $cell"
    }
    set inst [odb::dbInst_create $block $master ${name}_[llength $members]]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    lappend members $inst
    if {[string match *antenna* $cell]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }

  # tie the inputs low, eight to a tie cell
  set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tie$ties]
    $tie setLocation [expr {$x + $offset}] $y
    $tie setPlacementStatus PLACED
    set offset [expr {$offset + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block ${name}_low$ties]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    incr ties
  }

  # keep repair off the gates, but leave flip-flops free for the tree builder
  foreach inst $members {
    if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return [expr {[llength $members] + $ties}]
}

proc spares::place {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]

  # Grid. The pitch is the largest that splits the core evenly and stays within the reach, so
  # that no point of a row is farther than the reach from a grid point, measured along x and y.
  set reach [spares::dbu $::env(SPARE_REACH)]
  set columns [expr {int(ceil(double([$core dx]) / $reach))}]
  set rows [expr {int(ceil(double([$core dy]) / $reach))}]
  set pitch_x [expr {[$core dx] / $columns}]
  set pitch_y [expr {[$core dy] / $rows}]
  puts [format "spares: grid of %d x %d points, pitch %.1f x %.1f um" $columns $rows [spares::um $pitch_x] [spares::um $pitch_y]]

  # keep-outs of the macros, with a row to spare beyond the halo
  set halo_x [expr {[spares::dbu $::env(MACRO_HALO_X)] + $row_height}]
  set halo_y [expr {[spares::dbu $::env(MACRO_HALO_Y)] + $row_height}]
  set ::spares::keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::spares::keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }

  # width of the widest grid cluster, ties included
  set width 0
  foreach cell [concat $::env(SPARE_CELLS) $::env(SPARE_FLOP) $::env(SPARE_TIE_CELL) $::env(SPARE_TIE_CELL) $::env(SPARE_TIE_CELL)] {
    incr width [[[ord::get_db] findMaster $cell] getWidth]
  }

  set clusters 0
  set moved 0
  set skipped 0
  set cells 0
  set flops 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
      set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
      set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height}]

      # move a point that falls on a macro to the nearest clear row within its grid cell
      set found [spares::clear $x $y $width]
      for {set shift $row_height} {!$found && $shift < min($pitch_x, $pitch_y) / 2} {incr shift $row_height} {
        foreach {dx dy} [list 0 -$shift 0 $shift -$shift 0 $shift 0] {
          if {[spares::clear [expr {$x + $dx}] [expr {$y + $dy}] $width]} {
            set x [expr {$x + $dx}]
            set y [expr {$y + $dy}]
            set found 1
            incr moved
            break
          }
        }
      }
      if {!$found} {
        incr skipped
        continue
      }
      set kit $::env(SPARE_CELLS)
      if {$clusters % $::env(SPARE_FLOP_EVERY) == 0} {
        lappend kit $::env(SPARE_FLOP)
        incr flops
      }
      incr cells [spares::cluster [format spare_g%02d_%02d $column $row] $kit [expr {round($x)}] $y]
      incr clusters
    }
  }
  puts "spares: $clusters grid clusters with $flops flip-flops, $moved moved off SRAMs, $skipped on SRAMs left out"

  # one cluster beside each SRAM's enable pins, in the rows that face them
  set srams 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [[$inst findITerm A_MEN] getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set clearance [expr {[spares::dbu $::env(MACRO_HALO_Y)] + $row_height}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - $clearance - $row_height}]
    } else {
      set y [expr {[$box yMax] + $clearance}]
    }
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    incr cells [spares::cluster [format spare_s%02d $srams] $::env(SPARE_SRAM_CELLS) $x $y]
    puts "spares: spare_s[format %02d $srams] beside [$inst getName]"
    incr srams
  }
  puts "spares: $srams SRAM clusters, $cells spare cells in all"
}
