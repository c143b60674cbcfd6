# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set spacing [ord::microns_to_dbu 0.192]
set track [ord::microns_to_dbu 0.048]

# Order port names by bus, highest bit first, so that each bus stays in one
# piece along its edge.
proc by_bus {names} {
  set keyed {}
  foreach name $names {
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend keyed [list $base $bit $name]
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -integer -decreasing -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# sort the signal ports by interface
set groups {west {} east {} north_in {} north_entry {} north_out {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match in_* $name]} {
    dict lappend groups west $name
  } elseif {[string match out_* $name]} {
    dict lappend groups east $name
  } elseif {[string match ahb_* $name] && [$bterm getIoType] eq "INPUT"} {
    dict lappend groups north_in $name
  } elseif {[string match ahb_* $name]} {
    dict lappend groups north_out $name
  } elseif {$name in {clk_core hclk scan_clk rst_core_n hresetn}} {
    dict lappend groups north_entry $name
  } elseif {$name in {test_mode scan_en} || [string match scan_* $name]} {
    dict lappend groups south $name
  } else {
    error "pins: $name belongs to no interface"
  }
}

# find the gap east of the SRAM rows
set rows_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set rows_east [expr {max($rows_east, [[$inst getBBox] xMax])}]
  }
}
set gap_centre [expr {($rows_east + [$core xMax]) / 2}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Place a row of pins four tracks apart, centred on a point of one edge.
# M4 and M5 tracks both start 0.012 um from the die origin.
proc place_edge {names edge centre layer} {
  upvar die die spacing spacing track track
  set offset [ord::microns_to_dbu 0.012]
  set inset [ord::microns_to_dbu 0.096]
  set first [expr {$centre - ([llength $names] - 1) * $spacing / 2}]
  set first [expr {(($first - $offset) / $track) * $track + $offset}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $spacing}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] + $inset}] $along] }
      east  { set location [list [expr {[$die xMax] - $inset}] $along] }
      north { set location [list $along [expr {[$die yMax] - $inset}]] }
      south { set location [list $along [expr {[$die yMin] + $inset}]] }
    }
    if {$edge in {west east}} {
      set size {0.192 0.024}
    } else {
      set size {0.024 0.192}
    }
    place_pin -pin_name $name -layer $layer -pin_size $size -force_to_die_boundary \
      -location [lmap value $location {ord::dbu_to_microns $value}]
    incr index
  }
  puts "pins: [llength $names] on the $edge edge, $layer"
}

# The ingress faces the framer on the west and the egress the DAC interface
# on the east. AHB-Lite, with the clocks and resets in its middle, comes in
# on the north edge above the clock root and the register bank, east of the
# SRAM rows, and the test pins leave south below them.
place_edge [by_bus [dict get $groups west]] west $middle M4
place_edge [by_bus [dict get $groups east]] east $middle M4
set north [concat [by_bus [dict get $groups north_in]] [dict get $groups north_entry] \
  [by_bus [dict get $groups north_out]]]
place_edge $north north $gap_centre M5
place_edge [by_bus [dict get $groups south]] south $gap_centre M5
