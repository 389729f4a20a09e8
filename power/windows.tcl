# Power and IR drop of the activity windows

set run $::env(POWER_RUN_DIR)
set scope $::env(POWER_SCOPE)
set supply $::env(SUPPLY_VOLTS)

# Name the reports of another corner after it. That corner reads the typical extraction,
# since the kit gives one set of extraction rules.
set corner typ
if {[info exists ::env(POWER_CORNER)]} {
  set corner $::env(POWER_CORNER)
}
set suffix [expr {$corner eq "typ" ? "" : "_$corner"}]
set corner_libs [string toupper $corner]

# read the kit at the corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIB_$corner_libs) $::env(MACRO_LIBS_$corner_libs)] {
  read_liberty $lib
}
puts "power: $corner corner at $supply V"

# read the routed layout and the mode's constraints
read_def $run/6_final.def
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Extract the wires once. A later session of the same run reads them back.
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $run/6_final.spef
  read_spef $run/6_final.spef
}

# find the SRAMs
set srams {}
foreach lib $::env(MACRO_LIBS_TYP) {
  set macro [regsub {_(typ|slow|fast)_.*} [file tail $lib] {}]
  set srams [concat $srams [get_cells -filter "ref_name == $macro"]]
}
puts "power: [llength $srams] SRAMs"
if {[llength $srams] == 0} {
  error "power: no SRAM instances found"
}

# Take each rail's taps from its block pins, and feed the grid at them alone. Each
# source is a square as wide as the pin is long, which covers the pin on its strap.
set ir $run/ir$suffix
file mkdir $ir
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set tap_list [open $ir/taps.csv w]
puts $tap_list "net,layer,x_um,y_um,width_um,length_um"
foreach name {VDD VSS} {
  set volts [expr {$name eq "VDD" ? $supply : 0.0}]
  set sources [open $ir/$name.vsrc w]
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set width [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
        set length [expr {double(max([$box getDX], [$box getDY])) / $dbu}]
        puts $tap_list [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $name $layer $x $y $width $length]
        puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $length $volts]
      }
    }
  }
  close $sources
}
close $tap_list

# static drop of both rails at the power of the activity read last
proc report_drop {sources report} {
  foreach name {VDD VSS} {
    puts "ir: $report $name"
    tee -file ${report}_$name.rpt [list analyze_power_grid -net $name -source_type BUMPS -vsrc $sources/$name.vsrc]
  }
}

# Read a SAIF file whose scope matches nothing, to show that annotation is checked.
if {$::env(POWER_SESSION) eq "func"} {
  read_saif -scope $scope/absent $run/activity/full.saif
  report_activity_annotation > $run/planted.annotation
}

# report each window
foreach window $::env(POWER_WINDOWS) {
  puts "power: $window window"
  if {[file exists $run/activity/$window.saif]} {
    read_saif -scope $scope $run/activity/$window.saif
  } else {
    read_vcd -scope $scope $run/activity/$window.vcd
  }
  report_activity_annotation > $run/$window$suffix.annotation
  report_power -digits 6 > $run/power_$window$suffix.rpt
  report_power -digits 6 -instances $srams > $run/power_${window}${suffix}_srams.rpt
  if {$corner eq "typ"} {
    report_power -digits 6 -instances [get_cells *] > $run/power_${window}_instances.rpt
  }
  report_drop $ir $ir/$window
}

# Feed the full window's grid at one tap a rail, which must miss the limit.
if {$::env(POWER_SESSION) eq "func"} {
  file mkdir $run/planted_ir
  foreach name {VDD VSS} {
    set sources [open $ir/$name.vsrc]
    set first [gets $sources]
    close $sources
    set planted [open $run/planted_ir/$name.vsrc w]
    puts $planted $first
    close $planted
  }
  read_saif -scope $scope $run/activity/full.saif
  report_drop $run/planted_ir $run/planted_ir/full
}
