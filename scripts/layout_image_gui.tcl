# Layout picture, drawn inside the GUI

# Show cells, macros and signal wires
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Or the global router's congestion over the outline (VFF_IMAGE_MODE=congestion,
# on a database with global routes)
if {[info exists ::env(VFF_IMAGE_MODE)] && $::env(VFF_IMAGE_MODE) eq "congestion"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}

# Or the spare cells, highlighted over the cells and macros (VFF_IMAGE_MODE=spares)
if {[info exists ::env(VFF_IMAGE_MODE)] && $::env(VFF_IMAGE_MODE) eq "spares"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
}

# Write the picture
set png [file normalize $::env(VFF_IMAGE_PNG)]
file delete -force $png
save_image -width 600 $png
if {![file exists $png]} {
  puts "layout image: FAIL: no picture written"
  exit
}
puts "layout image: wrote $png"
exit
