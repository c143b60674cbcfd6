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

# colour the units, one highlight group each
# The group number picks a colour from OpenROAD's fixed highlight palette
# (gui::Painter::kHighlightColors), so each colour below must stay the one
# at that index. Each transpose stays with its IFFT or filter.
set units {
  u_filter/*     0 #00ff00 filter
  u_ifft/*       1 #ffff00 IFFT
  u_demux/*      2 #00ffff demux
  lanes*         3 #ff00ff lanes
  u_ahb/*        4 #ff0000 {register bank (AHB)}
  u_config/*     5 #008000 {working config}
  u_ingress/*    6 #800080 ingress
  u_vector/*     7 #0000ff {symbol vector}
  u_sequencer/*  8 #ffa500 sequencer
  u_clocks/*    13 #8b4513 clocking
}
foreach {pattern group colour label} $units {
  puts "picture: $label, [select -type Inst -name $pattern -highlight $group] instances"
}
gui::clear_selections

# about 1,200 pixels across
set width [ord::dbu_to_microns [$die dx]]
save_image -area [list 0 0 $width [ord::dbu_to_microns [$die dy]]] \
  -resolution [expr {$width / 1200.0}] $::env(PICTURE)

# add the key below the layout, four entries a row
# The last three colours were read off a rendered picture: an SRAM under the
# lane highlight, a top-level cell and the keep-out.
lappend units - - #de94c9 {lane SRAMs} - - #838386 {top-level cells} \
  - - #654056 keep-out
set key [list -size 1200x134 xc:black -font DejaVu-Sans -pointsize 20]
set entry 0
foreach {pattern group colour label} $units {
  set x [expr {($entry % 4) * 300 + 12}]
  set y [expr {($entry / 4) * 32 + 6}]
  lappend key -fill $colour -draw "rectangle $x,$y [expr {$x + 20}],[expr {$y + 20}]" \
    -fill white -annotate +[expr {$x + 30}]+[expr {$y + 18}] $label
  incr entry
}
exec -ignorestderr convert $::env(PICTURE) ( {*}$key ) -background black -append -depth 8 \
  $::env(PICTURE)
puts "picture: $::env(PICTURE)"
