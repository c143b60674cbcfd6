# Floorplan and scan check

set failures 0
set passes 0

# A failed check whose key (floorplan.NAME) has a row in signoff/pending
# is reported as a listed miss and does not fail the run.
set misses 0
set pending_keys {}
if {![catch {open signoff/pending} channel]} {
  foreach line [split [read $channel] "\n"] {
    lappend pending_keys [lindex [split [string trim $line]] 0]
  }
  close $channel
}

proc check {name passed detail} {
  global failures passes misses pending_keys
  if {$passed} {
    puts [format "check %-22s PASS  %s" $name $detail]
    incr passes
  } elseif {"floorplan.$name" in $pending_keys} {
    puts [format "check %-22s MISS  %s (listed in signoff/pending)" $name $detail]
    incr misses
  } else {
    puts [format "check %-22s FAIL  %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

foreach name {SYNTH_ODB PLACED_ODB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check: $name is not set"
    exit 1
  }
}
foreach name {SYNTH_ODB PLACED_ODB} {
  if {![file exists $::env($name)]} {
    puts "check: $::env($name) does not exist"
    exit 1
  }
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check: [file tail $::env(PLACED_ODB)], core [um [$core dx]] x [um [$core dy]] um"

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
check outline_2_to_1 [expr {abs($aspect - 2.0) < 0.02}] [format "core %.3f:1" $aspect]

# find the keep-out, a hard placement blockage
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [$blockage getBBox]
  }
}
check keepout_found [expr {[llength $keepout] == 1}] "[llength $keepout] hard placement blockages"
set box [lindex $keepout 0]
if {$box eq ""} {
  puts "check: no keep-out to measure"
  exit 1
}
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]

# keep-out size and place
check keepout_size [expr {abs([um [$box getDX]] - 20.0) < 0.06 && abs([um [$box getDY]] - 20.0) < 0.06}] \
  [format "%.3f x %.3f um" [um [$box getDX]] [um [$box getDY]]]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
set off_x [um [expr {$centre_x - [$core dx] / 3.0}]]
set off_y [um [expr {$centre_y - [$core dy] / 2.0}]]
check keepout_place [expr {abs($off_x) < 0.3 && abs($off_y) < 0.3}] \
  [format "centre %.3f um off a third of the width, %.3f um off the midline" $off_x $off_y]

# keep-out routing blockage on M1 to M7
set blocked {}
foreach obstruction [$block getObstructions] {
  set area [$obstruction getBBox]
  if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
    lappend blocked [[$area getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
check keepout_routing [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "no blockage on $missing" : "blocked on M1 to M7"}]

# nothing inside the keep-out
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    lappend inside [$inst getName]
  }
}
check keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] cells inside [lrange $inside 0 2]"
set inside {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] <= 7 && [$layer getRoutingLevel] > 0
          && [overlaps $wire $x0 $y0 $x1 $y1]} {
        lappend inside "[$net getName] on [$layer getName]"
      }
    }
  }
}
check keepout_wiring [expr {[llength $inside] == 0}] \
  "[llength $inside] grid shapes on M1 to M7 inside [lrange [lsort -unique $inside] 0 3]"

# SRAMs: lanes 0 to 5 north, 6 to 11 south, flush, in lane order from the west
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check sram_count [expr {[llength $macros] == 24}] "[llength $macros] SRAMs"
set flush [ord::microns_to_dbu 0.05]
set wrong {}
set columns {}
set rows_east [$core xMin]
foreach inst $macros {
  set name [$inst getName]
  set bbox [$inst getBBox]
  set rows_east [expr {max($rows_east, [$bbox xMax])}]
  if {![regexp {lanes\\?\[([0-9]+)\\?\]} $name -> lane]} {
    lappend wrong "$name in no lane"
    continue
  }
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend wrong "$name not fixed"
  }
  if {[$bbox xMin] < [$core xMin] || [$bbox xMax] > [$core xMax]
      || [$bbox yMin] < [$core yMin] || [$bbox yMax] > [$core yMax]} {
    lappend wrong "$name outside the core"
  }
  if {$master eq "fakeram7_64x28"} {
    if {$lane < 6 && [$core yMax] - [$bbox yMax] > $flush} {
      lappend wrong "lane $lane not flush north"
    }
    if {$lane >= 6 && [$bbox yMin] - [$core yMin] > $flush} {
      lappend wrong "lane $lane not flush south"
    }
    dict set columns $lane [$bbox xMin]
  }
  if {$lane < 6 && [$bbox yMin] < [$core yMin] + [$core dy] / 2} {
    lappend wrong "lane $lane not in the north rows"
  }
  if {$lane >= 6 && [$bbox yMax] > [$core yMin] + [$core dy] / 2} {
    lappend wrong "lane $lane not in the south rows"
  }

  # every signal pin on the west side
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] > [$bbox xMin] + $flush} {
      lappend wrong "$name pin [[$iterm getMTerm] getName] not on the west side"
      break
    }
  }
}
foreach edge {{0 1 2 3 4 5} {6 7 8 9 10 11}} {
  set previous -1
  foreach lane $edge {
    if {[dict exists $columns $lane]} {
      if {[dict get $columns $lane] <= $previous} {
        lappend wrong "lane $lane out of order"
      }
      set previous [dict get $columns $lane]
    }
  }
}
check sram_placement [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [lrange $wrong 0 3] : "lanes 0-5 north, 6-11 south, flush, pins west"}]

# pins by interface and edge
set wrong {}
set counts {west 0 east 0 north 0 south 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    in_*      { set edge west }
    out_*     { set edge east }
    ahb_*     { set edge north }
    clk_core  { set edge north }
    hclk      { set edge north }
    scan_clk  { set edge north }
    rst_core_n { set edge north }
    hresetn   { set edge north }
    default   { set edge south }
  }
  set pin [$bterm getBBox]
  switch $edge {
    west  { set on [expr {[$pin xMin] == [$die xMin]}] }
    east  { set on [expr {[$pin xMax] == [$die xMax]}] }
    north { set on [expr {[$pin yMax] == [$die yMax] && [$pin xMin] >= $rows_east}] }
    south { set on [expr {[$pin yMin] == [$die yMin] && [$pin xMin] >= $rows_east}] }
  }
  if {!$on} {
    lappend wrong "$name off the $edge edge"
  }
  dict incr counts $edge
}
check pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [lrange $wrong 0 3] : $counts}]

# routing layers: signals on M1 to M7, supplies on M8 and M9
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
check signal_layers [expr {$bottom >= 1 && $top <= 7}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set wrong {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set level [[$pin_box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level != 9} {
          lappend wrong "[$bterm getName] on [[$pin_box getTechLayer] getName]"
        }
      } elseif {$level > 7} {
        lappend wrong "[$bterm getName] on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
check pin_layers [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [lrange $wrong 0 3] : "signal pins on M7 or below, supply pins on M9"}]

# supplies: every supply pin on its net, each net one connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
set broken {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend broken $net
  }
}
check supply_grid [expr {$loose == 0 && [llength $broken] == 0}] \
  "$loose supply pins off their net, [expr {[llength $broken] ? "$broken not connected" : "VDD and VSS connected"}]"

# scan flops
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
check scan_replaced [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain] plain flops"

# walk each chain from scan_in to scan_out
source [file join [file dirname [info script]] scan_stages.tcl]

proc clock_tree {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match *u_ahb_mux* [$driver getName]]} {
      return hclk
    } elseif {[string match *u_core_mux* [$driver getName]]} {
      return core
    } else {
      return ""
    }
  }
}

set wrong {}
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set trees {}
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    # the next stage, through any buffers that placement put on the chain
    set next [scan_stages $net 0]
    if {[llength $next] != 1} {
      lappend wrong "chain $index: net [$net getName] feeds [llength $next] chain stages"
      break
    }
    lassign [lindex $next 0] kind flop
    if {$kind eq "port"} {
      set ended [expr {$flop eq "scan_out\[$index\]"}]
      break
    }
    if {[dict get $scan_flops [$flop getName]]} {
      lappend wrong "[$flop getName] in two chains"
      break
    }
    dict set scan_flops [$flop getName] 1
    dict set trees [clock_tree $flop] 1
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$ended} {
    lappend wrong "chain $index does not reach scan_out\[$index\]"
  }
  if {[dict size $trees] != 1 || [dict exists $trees ""]} {
    lappend wrong "chain $index on trees [dict keys $trees]"
  }
  if {$last ne "" && [regexp {(^|[/.])meta[^/.]*$} [$last getName]]} {
    lappend wrong "chain $index ends on synchronizer stage [$last getName]"
  }
}
set left 0
dict for {name used} $scan_flops {
  if {!$used} {
    incr left
  }
}
if {$left} {
  lappend wrong "$left scan flops in no chain"
}
check scan_chains [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [lrange $wrong 0 3] : "8 chains of $lengths flops"}]

# utilization of the synthesized cells at floorplan
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set cell_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY]}]
}
set free [expr {double([$core dx]) * [$core dy] - $macro_area - double([$box getDX]) * [$box getDY]}]
set utilization [expr {100.0 * $cell_area / $free}]
check utilization [expr {[format %.1f $utilization] == 52.0}] \
  [format "%.1f%% of the core less SRAMs and keep-out, synthesized cells, against 52%%" $utilization]

puts "check: $passes passed, $misses listed misses, $failures failed"
if {$failures} {
  exit 1
}
