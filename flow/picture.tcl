# Pictures of a layout

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set name [file rootname [file tail $::env(PICTURE_DEF)]]
set folder [file normalize $::env(PICTURE_DIR)]

# Draw the block three ways: whole, signal wires alone, and cells alone.
proc draw_views {} {
  global name folder
  set width $::env(PICTURE_WIDTH)

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $width $folder/$name.png

  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width $width $folder/${name}_signals.png

  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $width $folder/${name}_cells.png
}

gui::show draw_views false
puts "picture: $folder/$name.png, ${name}_signals.png, ${name}_cells.png"

# keep the name that the documents show for the final layout
if {$name eq "6_final"} {
  file copy -force $folder/$name.png $folder/layout.png
}
