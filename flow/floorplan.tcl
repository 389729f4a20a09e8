# Floorplan, macros, pins and power grid

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Give logic to the unit whose registers alone it feeds. Synthesis names registers and macros by
# their hierarchy and other cells by number. A cell joins a unit once every load of its outputs
# has, so logic shared by several units, such as the broadcast, stays with none.
proc unit_cones {pattern} {
  global block
  set owner [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> unit]} {
      dict set owner [$inst getName] $unit
      lappend queue $inst
    }
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    foreach pin [[lindex $queue $next] getITerms] {
      if {![$pin isInputSignal] || [set net [$pin getNet]] eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $owner [[set cell [$driver getInst]] getName]]} {
        continue
      }
      set units {}
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal]} {
              set name [[$load getInst] getName]
              lappend units [expr {[dict exists $owner $name] ? [dict get $owner $name] : "-"}]
            }
          }
        }
      }
      set units [lsort -unique $units]
      if {[llength $units] == 1 && $units ne "-"} {
        dict set owner [$cell getName] $units
        lappend queue $cell
      }
    }
  }
  return $owner
}

set lane_of [unit_cones {^g_lane\\?\[(\d+)\\?\]}]

# sum cell and macro areas, and the lanes' share of the cells
set cell_area 0.0
set lane_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $lane_of [$inst getName]]} {
    set lane_area [expr {$lane_area + $area}]
  }
}

# find the row site and the macro sizes in the libraries
foreach lib [[ord::get_db] getLibs] {
  foreach site [$lib getSites] {
    if {[$site getName] eq $::env(PLACE_SITE)} {
      set site_width [um [$site getWidth]]
      set row_height [um [$site getHeight]]
    }
  }
}
set buffer_master [[ord::get_db] findMaster $::env(LANE_BUFFER_MACRO)]
set coef_master [[ord::get_db] findMaster $::env(COEF_MACRO)]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]
set coef_width [um [$coef_master getWidth]]
set coef_height [um [$coef_master getHeight]]

# Read the drop-in reference table, if one is given: die, core, pins, taps and SRAM places of a
# released layout, which a speed grade keeps (flow/outline_table.py writes it).
set outline [dict create]
if {$::env(OUTLINE_TABLE) ne ""} {
  set table [open $::env(OUTLINE_TABLE)]
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    dict lappend outline [lindex $fields 0] [lrange $fields 1 end]
  }
  close $table
  foreach kind {die core pin tap macro} {
    if {![dict exists $outline $kind]} {
      error "floorplan: $::env(OUTLINE_TABLE) has no $kind row"
    }
  }
}

if {[dict size $outline]} {
  # die and core as the reference has them
  lassign [lindex [dict get $outline die] 0] dx0 dy0 die_width die_height
  lassign [lindex [dict get $outline core] 0] cx0 cy0 cx1 cy1
  if {$dx0 != 0 || $dy0 != 0} {
    error "floorplan: the reference die does not start at 0 0"
  }
  initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $cx0 $cy0 $cx1 $cy1]
  set routed_area [expr {$cell_area * (1.0 + $::env(CELL_AREA_GROWTH))}]
} else {
  # size the core for the utilization, with the die at the given aspect
  # Utilization counts the routed design, so the synthesized cell area grows by the share that
  # scan flip-flops, the clock tree and repair added in the last full run.
  set util [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set aspect $::env(DIE_ASPECT)
  set margin $::env(CORE_MARGIN)
  set routed_area [expr {$cell_area * (1.0 + $::env(CELL_AREA_GROWTH))}]
  set core_area [expr {($routed_area + $macro_area) / $util}]
  set b [expr {2.0 * $margin * ($aspect - 1.0)}]
  set height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
  set width [expr {$aspect * $height + $b}]
  set rows [expr {int(round($height / $row_height))}]
  set sites [expr {int(round($width / $site_width))}]
  set margin_x [expr {ceil($margin / $site_width) * $site_width}]
  set margin_y [expr {ceil($margin / $row_height) * $row_height}]
  set die_width [expr {2 * $margin_x + $sites * $site_width}]
  set die_height [expr {2 * $margin_y + $rows * $row_height}]
  initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
}

set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
puts [format "floorplan: cells %.0f um2 (lanes %.0f), macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $lane_area $macro_area $core_width $core_height]

# lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $site_width -y_pitch [expr {$row_height / 9.0}] \
    -x_offset [expr {fmod($x0, $site_width)}] -y_offset [expr {fmod($y0, $row_height / 9.0)}]
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

read_constraints

proc snap {value origin step how} {
  return [expr {$origin + $step * [tcl::mathfunc::$how [expr {($value - $origin) / $step}]]}]
}

# Four buffers a strip fill the width, with three equal channels between them.
set channel [expr {($core_width - 4.0 * $buffer_width) / 3.0}]
if {$channel < $::env(CHANNEL_MIN)} {
  error "floorplan: channels of [format %.1f $channel] um are narrower than $::env(CHANNEL_MIN) um"
}
set columns {}
for {set k 0} {$k < 4} {incr k} {
  if {$k == 3} {
    lappend columns [expr {$x1 - $buffer_width}]
  } else {
    lappend columns [snap [expr {$x0 + $k * ($buffer_width + $channel)}] $x0 $site_width round]
  }
}

# Share the height left by the four strips between the lane rows and the centre band, so that
# both hold cells at the same density, but keep the band tall enough for two coefficient SRAMs
# facing each other across the broadcast root.
set free_height [expr {$core_height - 4.0 * $buffer_height}]
set coef_area [expr {[llength [dict get $macros $::env(COEF_MACRO)]] * $coef_width * $coef_height}]
set density [expr {$routed_area / ($core_width * $free_height - $coef_area)}]
set lane_row [expr {$lane_area * (1.0 + $::env(CELL_AREA_GROWTH)) / (2.0 * $core_width * $density)}]
set band [expr {$free_height - 2.0 * $lane_row}]
set band_min [expr {2.0 * $coef_height + $::env(COEF_GAP_MIN)}]
if {$band < $band_min} {
  set band $band_min
  set lane_row [expr {($free_height - $band) / 2.0}]
}

# place the strips, each buffer's pins facing its lane row
set south_inner [snap [expr {$y0 + $buffer_height + $lane_row}] $y0 $row_height round]
set north_inner [expr {[snap [expr {$y1 - $buffer_height - $lane_row}] $y0 $row_height round] - $buffer_height}]
# A reference table fixes the SRAMs, and with them the columns, strips and band.
set macro_place [dict create]
if {[dict size $outline]} {
  set orients {N R0 FS MX S R180 FN MY}
  foreach row [dict get $outline macro] {
    lassign $row name master x y orient
    if {![dict exists $orients $orient]} {
      error "floorplan: SRAM $name stands in orientation $orient"
    }
    dict set macro_place $name [list $x $y [dict get $orients $orient] $master]
  }
  set columns {}
  for {set k 0} {$k < 4} {incr k} {
    lappend columns [lindex [dict get $macro_place "g_lane\[$k\].u_lane.u_buf_a.u_macro"] 0]
  }
  set north_inner [lindex [dict get $macro_place {g_lane[0].u_lane.u_buf_b.u_macro}] 1]
  set south_inner [lindex [dict get $macro_place {g_lane[4].u_lane.u_buf_b.u_macro}] 1]
  set lane_row [expr {$south_inner - $y0 - $buffer_height}]
}
set band_y0 [expr {$south_inner + $buffer_height}]
set band_y1 $north_inner
puts [format "floorplan: channels %.2f um, lane rows %.2f um, centre band %.2f um (%.2f to %.2f), density %.2f" \
  $channel $lane_row [expr {$band_y1 - $band_y0}] $band_y0 $band_y1 $density]

# Place an SRAM where the floorplan puts it, or where the reference table has it.
proc place_sram {inst x y orient} {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict size $::outline]} {
    if {![dict exists $::macro_place $name]} {
      error "floorplan: SRAM $name is not in the reference table"
    }
    lassign [dict get $::macro_place $name] x y orient master
    if {$master ne [[$inst getMaster] getName]} {
      error "floorplan: SRAM $name is a $master in the reference table"
    }
    dict unset ::macro_place $name
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set strips [dict create \
  a,north [list [expr {$y1 - $buffer_height}] R0] \
  b,north [list $north_inner MX] \
  b,south [list $south_inner R0] \
  a,south [list $y0 MX]]
foreach inst [dict get $macros $::env(LANE_BUFFER_MACRO)] {
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_buf_([ab])\.} [$inst getName] -> lane side]} {
    error "floorplan: [$inst getName] is no lane buffer"
  }
  set half [expr {$lane < 4 ? "north" : "south"}]
  lassign [dict get $strips $side,$half] y orient
  set x [lindex $columns [expr {$lane % 4}]]
  place_sram $inst $x $y $orient
}

# place the coefficient SRAMs in the band, their pins facing its middle
# SRAMs 0 to 3 stand in pairs under lanes 1 and 2, which leaves the channel mouths open, and
# SRAM 4 stands at the east end, where the link logic leaves room.
set coef_places {{1 north} {1 south} {2 north} {2 south} {3 north}}
foreach inst [dict get $macros $::env(COEF_MACRO)] {
  if {![regexp {g_sram\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    error "floorplan: [$inst getName] is no coefficient SRAM"
  }
  lassign [lindex $coef_places $index] column half
  set x [snap [expr {[lindex $columns $column] + ($buffer_width - $coef_width) / 2.0}] $x0 $site_width round]
  if {$half eq "north"} {
    set y [snap [expr {$band_y1 - $coef_height}] $y0 $row_height floor]
    set orient R0
  } else {
    set y [expr {[snap [expr {$band_y0 + $coef_height}] $y0 $row_height ceil] - $coef_height}]
    set orient MX
  }
  place_sram $inst $x $y $orient
}
if {[dict size $macro_place]} {
  error "floorplan: the reference table's SRAMs [dict keys $macro_place] are not in the design"
}

# keep global placement out of the inner strips' channels, which every wire between the band
# and a lane row must pass
foreach strip [list $south_inner $north_inner] {
  for {set k 0} {$k < 3} {incr k} {
    set left [expr {[lindex $columns $k] + $buffer_width}]
    set right [lindex $columns [expr {$k + 1}]]
    create_blockage -region [list $left $strip $right [expr {$strip + $buffer_height}]] -soft
  }
}

# cut the rows around the macros
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# place the root clock gates side by side in the middle of the band
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) && [string match $::env(ROOT_GATES) [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "floorplan: no root clock gate matches $::env(ROOT_GATES)"
}
set gate_y [snap [expr {($band_y0 + $band_y1) / 2.0}] $y0 $row_height round]
set gate_x [snap [expr {($x0 + $x1) / 2.0 - 20.0}] $x0 $site_width round]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {abs([um [lindex $origin 1]] - $gate_y) < 0.001} {
    set gate_orient [$row getOrient]
  }
}
foreach gate [lsort $gates] {
  place_inst -name [$gate getName] -location [list $gate_x $gate_y] -orientation $gate_orient -status FIXED
  puts "floorplan: root gate [$gate getName] at [format {%.2f %.2f} $gate_x $gate_y]"
  set gate_x [expr {$gate_x + [um [[$gate getMaster] getWidth]] + 4 * $site_width}]
}

# place the pins, east and west within the centre band
set pin_y0 [expr {$band_y0 + $::env(PIN_INSET)}]
set pin_y1 [expr {$band_y1 - $::env(PIN_INSET)}]
set pin_mid [expr {($band_y0 + $band_y1) / 2.0}]
set east [lmap port [get_ports $::env(EAST_PINS)] {get_full_name $port}]
set west [lmap port [get_ports $::env(WEST_PINS)] {get_full_name $port}]
if {[llength $east] + [llength $west] != [llength [get_ports *]]} {
  error "floorplan: [llength [get_ports *]] ports, of which [llength $east] east and [llength $west] west"
}
if {[dict size $outline]} {
  # every pin on its layer, in its shape and place in the reference table, and every port in it
  set placed {}
  foreach row [dict get $outline pin] {
    lassign $row name direction layer px0 py0 px1 py1
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "floorplan: the reference table's pin $name is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($px0 + $px1) / 2.0}] [expr {($py0 + $py1) / 2.0}]] \
      -pin_size [list [expr {$px1 - $px0}] [expr {$py1 - $py0}]]
    lappend placed $name
  }
  set unplaced [lmap port [get_ports *] {
    set name [get_full_name $port]
    expr {[lsearch -exact $placed $name] < 0 ? $name : [continue]}
  }]
  if {[llength $unplaced]} {
    error "floorplan: ports [join $unplaced] are not in the reference table"
  }
  puts "floorplan: [llength $placed] pins placed from $::env(OUTLINE_TABLE)"
} else {
set_io_pin_constraint -pin_names $::env(CLOCK_PORT) \
  -region right:[expr {$pin_mid - 5.0}]-[expr {$pin_mid + 5.0}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $east $::env(CLOCK_PORT)] \
  -region right:$pin_y0-$pin_y1
set_io_pin_constraint -pin_names $west -region left:$pin_y0-$pin_y1
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks
}

# swap in the scan flip-flops before the grid is built
if {$::env(SCAN)} {
  source $::env(SCAN_TCL)
  scan_swap $::env(SCAN_KEEP_OFF)
}

# hold the lanes in their rows for global placement
# Lane logic that strays into the band reaches its buffers through the channels, which the band's
# own traffic fills. Placement releases these fences once the cells stand in them.
set fences [dict create \
  lanes_north [list $x0 [expr {$north_inner + $buffer_height}] $x1 [expr {$y1 - $buffer_height}]] \
  lanes_south [list $x0 [expr {$y0 + $buffer_height}] $x1 $south_inner]]
dict for {name box} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group($name) [odb::dbGroup_create $region $name]
}
dict for {name lane} $lane_of {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    $group([expr {$lane < 4 ? "lanes_north" : "lanes_south"}]) addInst $inst
  }
}
dict for {name box} $fences {
  puts "floorplan: [llength [$group($name) getInsts]] cells held in $name for global placement"
}

source $::env(FLOW_DIR)/pdn.tcl

report_design_area
save_stage 2_floorplan
