# Layout picture

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# show cells, macros, blockages and pins, without the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true

# show the signal wiring of a routed layout
if {[info exists ::env(SHOW_NETS)]} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# colour the main units, one highlight group each
set group 0
foreach unit {u_filter u_ifft u_demux lanes* u_ahb u_config u_ingress u_vector} {
  select -type Inst -name "$unit*" -highlight $group
  incr group
}
gui::clear_selections

# about 1,200 pixels across
set width [ord::dbu_to_microns [$die dx]]
save_image -area [list 0 0 $width [ord::dbu_to_microns [$die dy]]] \
  -resolution [expr {$width / 1200.0}] $::env(PICTURE)
puts "picture: $::env(PICTURE)"
