# Layout picture

# Read the layout
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cell outlines only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
# A routed picture shows the signal wires too
if {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING)} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Misc/Instances/*" visible false

# Colour each group of instances named in IMAGE_GROUPS
# A group is a regular expression on instance names without their escapes, and the viewer has eight highlight colours.
set colour 0
foreach pattern $::env(IMAGE_GROUPS) {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      gui::highlight_inst [$inst getName] $colour
      incr count
    }
  }
  puts "picture: $count instances of $pattern in colour $colour"
  incr colour
}

# Save the die alone
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $unit}] [expr {double([$die yMin]) / $unit}] \
               [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
gui::fit
save_image -resolution $::env(IMAGE_RESOLUTION) -area $area $::env(IMAGE_FILE)
puts "picture: $::env(IMAGE_FILE)"

# Leave the viewer, which batch mode would keep open
exit
