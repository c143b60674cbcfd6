# Synthesized cells by unit

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# count each top-level instance's cells by kind
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  regsub {\\} $name {} name
  regexp {^([^/.\[]+)} $name -> unit
  if {![string match */* $name]} {
    set unit top
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } elseif {[string match TIE* $master]} {
    set kind tie
  } else {
    set kind logic
  }
  dict update units $unit counts {
    dict incr counts $kind
  }
  if {$kind eq "logic" && [string match *_ASAP7_75t_SL $master]} {
    dict update units $unit counts {
      dict incr counts slvt
    }
  }
}

# print the table
puts [format "%-12s %8s %8s %6s %6s %8s" unit logic buffers ties srams "SLVT %"]
set totals {}
foreach unit [lsort [dict keys $units]] {
  set counts [dict merge {logic 0 buffer 0 tie 0 sram 0 slvt 0} [dict get $units $unit]]
  dict for {kind count} $counts {
    dict incr totals $kind $count
  }
  set share [expr {[dict get $counts logic] ? 100.0 * [dict get $counts slvt] / [dict get $counts logic] : 0.0}]
  puts [format "%-12s %8d %8d %6d %6d %8.1f" $unit [dict get $counts logic] [dict get $counts buffer] \
    [dict get $counts tie] [dict get $counts sram] $share]
}
set cells [expr {[dict get $totals logic] + [dict get $totals buffer] + [dict get $totals tie]}]
puts [format "%-12s %8d %8d %6d %6d %8.1f" total [dict get $totals logic] [dict get $totals buffer] \
  [dict get $totals tie] [dict get $totals sram] [expr {100.0 * [dict get $totals slvt] / [dict get $totals logic]}]]
puts [format "report: %d logic cells, %d standard cells in all, SLVT %.1f%% of all" \
  [dict get $totals logic] $cells [expr {100.0 * [dict get $totals slvt] / $cells}]]
