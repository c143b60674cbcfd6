# Keep-out and scan flops

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# Centre the monitor's 20 x 20 um keep-out on the horizontal midline, a
# third of the core width in from the west edge, on the site and row grid.
set size [ord::microns_to_dbu 20.0]
set site [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set keepout_x [expr {[$core xMin] + round(([$core dx] / 3.0 - $size / 2.0) / $site) * $site}]
set keepout_y [expr {[$core yMin] + round(([$core dy] / 2.0 - $size / 2.0) / $row_height) * $row_height}]
set keepout_right [expr {$keepout_x + $size}]
set keepout_top [expr {$keepout_y + $size}]

# keep cells out
odb::dbBlockage_create $block $keepout_x $keepout_y $keepout_right $keepout_top

# keep signal and grid wiring on M1 to M7 out
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    $keepout_x $keepout_y $keepout_right $keepout_top
}

# The tap cell step cuts rows only at macros, so cut them here at the
# keep-out, and no tap or endcap lands inside. A row whose edge only touches
# the keep-out is cut too, because its rail runs along that edge and the grid
# cuts the rail under the keep-out.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $keepout_top || [$box yMax] < $keepout_y
      || [$box xMin] >= $keepout_right || [$box xMax] <= $keepout_x} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set west_sites [expr {($keepout_x - [$box xMin]) / $spacing}]
  set east_x [expr {[$box xMin] + int(ceil(double($keepout_right - [$box xMin]) / $spacing)) * $spacing}]
  set east_sites [expr {([$box xMax] - $east_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site [$box xMin] [$box yMin] \
      $orient HORIZONTAL $west_sites $spacing
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x [$box yMin] \
      $orient HORIZONTAL $east_sites $spacing
  }
}

puts [format "keep-out: %.3f %.3f %.3f %.3f" \
  [ord::dbu_to_microns $keepout_x] [ord::dbu_to_microns $keepout_y] \
  [ord::dbu_to_microns $keepout_right] [ord::dbu_to_microns $keepout_top]]

source $::env(DSCTX_ROOT)/flow/scan_replace.tcl
