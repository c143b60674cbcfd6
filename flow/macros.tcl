# SRAM placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set lanes_per_edge 6
set buffers_per_input 5
set channel_density 0.6
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set site [ord::microns_to_dbu 0.054]
set track [ord::microns_to_dbu 0.048]

# find the SRAMs of each lane
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram7_* $master]} {
    continue
  }
  if {![regexp {lanes\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    error "macros: [$inst getName] is in no lane"
  }
  dict set found $lane $master $inst
}
if {[dict size $found] != 2 * $lanes_per_edge} {
  error "macros: found SRAMs of [dict size $found] lanes"
}

# Every SRAM pin is on the macro's west side, so each column faces a channel
# to its west. Size it for five hold buffers on every input of the column,
# at the channel's density, plus the row halo on each side.
set symbol_master [$db findMaster fakeram7_64x28]
set table_master [$db findMaster fakeram7_64x21]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inputs 0
foreach master [list $symbol_master $table_master] {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
}
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight]}]
set column_height [expr {[$symbol_master getHeight] + [$table_master getHeight]}]
set channel [expr {$inputs * $buffers_per_input * $buffer_area / $channel_density / $column_height + 2 * $halo}]
set channel [expr {int(ceil($channel / $site)) * $site}]
set pitch [expr {$channel + int(ceil(double([$symbol_master getWidth]) / $site)) * $site}]
puts [format "macros: %d inputs a column, channels %.3f um, column pitch %.3f um" \
  $inputs [ord::dbu_to_microns $channel] [ord::dbu_to_microns $pitch]]
if {[$core xMin] + $lanes_per_edge * $pitch > [$core xMax]} {
  error "macros: six columns do not fit the core width"
}

# Place each lane's column from the west, lanes 0 to 5 on the north edge
# and 6 to 11 on the south edge. The symbol buffer (64x28) stands at the
# edge and the table (64x21) beside it on the inside.
dict for {lane pair} $found {
  set symbol [dict get $pair fakeram7_64x28]
  set table [dict get $pair fakeram7_64x21]
  set column [expr {$lane % $lanes_per_edge}]
  set x [expr {[$core xMin] + $channel + $column * $pitch}]

  # Stay on the M4 tracks so that the pins line up with them. On the north
  # edge this leaves at most one track between the macro and the edge.
  if {$lane < $lanes_per_edge} {
    set symbol_y [expr {(([$core yMax] - [$symbol_master getHeight]) / $track) * $track}]
    set table_y [expr {(($symbol_y - [$table_master getHeight]) / $track) * $track}]
    set orient R0
  } else {
    # The south columns copy the north's: one track clear of the core's
    # edge and of each other, unflipped. Flush and abutting, flipped, the
    # router could not reach a few of their pins (DRT-0255 at lanes 9 and 7
    # in r05 and r06), and never at a north column.
    set symbol_y [expr {int(ceil(double([$core yMin] + $track) / $track)) * $track}]
    set table_y [expr {int(ceil(double($symbol_y + [$symbol_master getHeight] + $track) / $track)) * $track}]
    set orient R0
  }

  foreach inst [list $symbol $table] y [list $symbol_y $table_y] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: lane %2d %-14s %s at %.3f %.3f" $lane [[$inst getMaster] getName] \
      $orient [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
