# Block outline

set utilization 0.52
set keepout_area [expr {20.0 * 20.0}]
set row 0.27
set column 0.108

# The margin is a multiple of both the 0.27 um rows and the 0.048 um M4
# tracks, so SRAMs flush with the south core edge have their pins on track.
set margin 2.16

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# sum the synthesized cells and the SRAMs
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "outline: %d cells, %.1f um2" $cells $cell_area]
puts [format "outline: %d SRAMs, %.1f um2" $macros $macro_area]

# The specification's largest die, in um2. Where 52% would need more, the
# core shrinks to fit it and the utilization rises: r16's synthesis asked
# for a 223.13 x 113.94 um die (25,423 um2) at 52%.
set max_die_area 25100.0

# size a 2:1 core in whole rows and in columns of two sites
set core_area [expr {$cell_area / $utilization + $macro_area + $keepout_area}]
while {1} {
  set height [expr {round(sqrt($core_area / 2.0) / $row) * $row}]
  set width [expr {round($core_area / $height / $column) * $column}]
  if {($width + 2 * $margin) * ($height + 2 * $margin) <= $max_die_area} {
    break
  }
  set core_area [expr {$core_area * 0.998}]
}
set free [expr {$width * $height - $macro_area - $keepout_area}]
puts [format "outline: core %.2f x %.2f um, utilization %.1f%% of the free area" \
  $width $height [expr {100.0 * $cell_area / $free}]]

# write the die and core for the floorplan
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set out [open $::env(OUTLINE) w]
puts $out [format "DIE_AREA='0 0 %.3f %.3f'" $die_width $die_height]
puts $out [format "CORE_AREA='%.3f %.3f %.3f %.3f'" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
puts $out [format "SYNTH_CELL_AREA=%.3f" $cell_area]
close $out
puts [format "outline: die %.2f x %.2f um" $die_width $die_height]
