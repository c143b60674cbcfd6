#!/bin/sh
# Clock tree report \
CHECK_ARGS="$*" timeout 3600 openroad -no_init -no_splash -threads 4 -exit "$0" || { status=$?; [ $status -eq 2 ] || echo "clock-report: FAIL, openroad ended with status $status"; exit 1; }; exit 0

source [file join [file dirname [info script]] layout_session.tcl]
set tag clock-report

# take the database and an optional slow-corner SPEF
lassign $::env(CHECK_ARGS) odb spef
if {$odb eq "" || ![file exists $odb]} {
  give_up $tag "no database '$odb'"
}
puts "$tag: [file normalize $odb]"

# read the design at the slow corner
read_libraries $tag SS
read_db $odb
set block [ord::get_db_block]
check_liberty $tag $block

# find a built tree before the constraints decide on propagation
set buffered [tree_sinks]
set ::clock_tree_built [expr {$buffered > 0}]
if {$::clock_tree_built} {
  puts "$tag: clock tree built, $buffered register clock pins on buffered nets, clocks propagated"
} else {
  puts "$tag: no clock tree in [file tail $odb], clocks read as ideal"
}
read_sdc $repo_root/constraints/func.sdc
source $repo_root/flow/setup.tcl
set parasitics [read_parasitics $tag $block [dict create slow $spef]]

set failures 0
set items 0

# print one verdict line
proc judge {passed line} {
  global tag failures items
  incr items
  if {$passed} {
    puts "$tag: PASS $line"
  } else {
    puts "$tag: FAIL $line"
    incr failures
  }
}

# take the late arrival at every register clock pin
set core_clocks {clk_core clk_div2 clk_div4}
set arrival {}
set clock_of {}
set stray {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend stray "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set name [get_full_name $pin]
  dict set clock_of $name [get_name [lindex $clocks 0]]
  dict set arrival $name [get_property $pin arrival_max_rise]
}
judge [expr {[llength $stray] == 0}] \
  "register clock pins: [dict size $clock_of] on one clock each, [llength $stray] otherwise [lrange $stray 0 2]"

# Show what the port's driving cell adds. The constraints give every port a
# driver, clocks too, so the arrivals below count it from the source port.
if {$::clock_tree_built} {
  foreach port {clk_core hclk} {
    set entry 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"] {
      set entry [expr {max($entry, [get_property $load arrival_max_rise])}]
    }
    puts [format "$tag: %s reaches its entry mux at %.1f ps, port driver and wire" $port $entry]
  }
}

# judge insertion delay and skew per clock
set insertion_limit {clk_core 350 clk_div2 420 clk_div4 420}
set skew_limit 80
puts "$tag: late clock arrivals from each clock's source port"
puts "$tag: clock      registers  SRAMs  earliest (ps)  latest (ps)  skew (ps)"
foreach clock {clk_core clk_div2 clk_div4 hclk} {
  set times {}
  set macros 0
  dict for {pin owner} $clock_of {
    if {$owner eq $clock} {
      lappend times [dict get $arrival $pin]
      if {[string match fakeram* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
        incr macros
      }
    }
  }
  if {[llength $times] == 0} {
    judge 0 "$clock reaches no register"
    continue
  }
  if {!$::clock_tree_built} {
    puts [format "$tag: %-9s %10d %6d %14s %12s %10s" $clock [llength $times] $macros - - -]
    judge 0 "$clock insertion delay and skew not measured, ideal clocks"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "$tag: %-9s %10d %6d %14.1f %12.1f %10.1f" $clock [llength $times] $macros \
    $earliest $latest [expr {$latest - $earliest}]]
  if {[dict exists $insertion_limit $clock]} {
    set limit [dict get $insertion_limit $clock]
    judge [expr {$latest <= $limit}] [format "%s insertion delay %.1f ps (limit %d ps)" $clock $latest $limit]
  }
  judge [expr {$latest - $earliest <= $skew_limit}] \
    [format "%s skew %.1f ps (limit %d ps)" $clock [expr {$latest - $earliest}] $skew_limit]
}

# Compare arrivals at flop pairs that exchange data among the core-derived
# clocks.
puts "$tag: finding flop pairs across clk_core, clk_div2 and clk_div4"
source $repo_root/flow/crossing_pairs.tcl
lassign [crossing_pairs $core_clocks $clock_of] found skipped
set pairs {}
set counts {}
foreach pair $found {
  lassign $pair launch capture start_name clock_pin
  set difference [expr {[dict get $arrival $start_name] - [dict get $arrival $clock_pin]}]
  lappend pairs [list [expr {abs($difference)}] $difference $launch $capture $start_name $clock_pin]
  dict incr counts "$launch to $capture"
}
dict for {direction count} $counts {
  puts "$tag: $direction, $count flop pairs"
}
puts "$tag: $skipped endpoints on scan inputs, clock gates or SRAMs left out"
set pairs [lsort -real -decreasing -index 0 $pairs]
if {$::clock_tree_built} {
  puts "$tag: worst pairs, launch minus capture arrival"
  foreach pair [lrange $pairs 0 9] {
    lassign $pair size difference launch capture start end
    puts [format "$tag: %8.1f ps  %s -> %s  %s -> %s" $difference $launch $capture $start $end]
  }
}
if {[llength $pairs] == 0} {
  judge 0 "no flop pairs found across the core-derived clocks"
} elseif {!$::clock_tree_built} {
  judge 0 "launch and capture arrivals of [llength $pairs] pairs not measured, ideal clocks"
} else {
  set worst [lindex $pairs 0 0]
  judge [expr {$worst <= 80}] \
    [format "launch and capture arrivals within %.1f ps over %d pairs (limit 80 ps)" $worst [llength $pairs]]
}

# count threshold flavours and cell area
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
judge [expr {$share <= 25.0}] [format "SLVT %d of %d cells, taps aside, %.1f%% (limit 25%%)" $slvt $cells $share]

# Report utilization as the cells, taps included, over the core less the
# SRAMs and the keep-out, as the starting target counts it.
set core [$block getCoreArea]
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + double([$box getDX]) * [$box getDY]}]
  }
}
set free [expr {double([$core dx]) * [$core dy] - $macro_area - $blocked}]
puts [format "$tag: utilization %.1f%% of the core less SRAMs and keep-out (no limit after placement)" \
  [expr {100.0 * $cell_area / $free}]]

puts "$tag: slow corner, mode func, $parasitics parasitics"
if {$failures} {
  puts "$tag: FAIL, $failures of $items items"
  exit 2
}
puts "$tag: PASS"
