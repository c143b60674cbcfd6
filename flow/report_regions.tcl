# Utilization by region

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set columns 6
set rows 3

# split the core into a grid of regions
set x0 [$core xMin]
set y0 [$core yMin]
set step_x [expr {([$core xMax] - $x0) / double($columns)}]
set step_y [expr {([$core yMax] - $y0) / double($rows)}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cells($row,$column) 0.0
    set blocked($row,$column) 0.0
  }
}

# overlap of a box with every region, in square microns
proc spread {array_name box} {
  upvar 1 $array_name area
  upvar 1 x0 x0 y0 y0 step_x step_x step_y step_y rows rows columns columns dbu dbu
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {max([lindex $box 0], $x0 + $column * $step_x)}]
      set right [expr {min([lindex $box 2], $x0 + ($column + 1) * $step_x)}]
      set bottom [expr {max([lindex $box 1], $y0 + $row * $step_y)}]
      set top [expr {min([lindex $box 3], $y0 + ($row + 1) * $step_y)}]
      if {$right > $left && $top > $bottom} {
        set area($row,$column) [expr {$area($row,$column) + ($right - $left) / $dbu * ($top - $bottom) / $dbu}]
      }
    }
  }
}

# add standard cells, and macros and the keep-out as blocked area
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    spread blocked $corners
  } elseif {![string match "*FILLER*" [[$inst getMaster] getName]]} {
    spread cells $corners
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  spread blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# print the grid, north row first
set region_area [expr {$step_x / $dbu * $step_y / $dbu}]
puts [format "regions: %d x %d of %.1f x %.1f um, cell area over free area (percent)" $columns $rows \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line "regions:"
  for {set column 0} {$column < $columns} {incr column} {
    set free [expr {$region_area - $blocked($row,$column)}]
    if {$free < 1.0} {
      append line "      -"
    } else {
      append line [format " %6.1f" [expr {100.0 * $cells($row,$column) / $free}]]
    }
  }
  puts $line
}
