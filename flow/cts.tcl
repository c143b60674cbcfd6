# Clock tree finish

set block [ord::get_db_block]

# pin location in dbu
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder puts the divider gates on the clock gates' own tree and
# delays them to match the core registers, which made the divided clocks
# about 500 ps later than clk_core. Move their clock pins to the root net at
# the entry mux, beside which they are placed, so the divided trees start
# where the core tree starts, at the root buffer beside the entry mux.
set root_buffer [$block findInst clk_core_root_buffer]
set root_net [[$root_buffer getFirstOutput] getNet]
lassign [$root_buffer getLocation] root_x root_y
set ::dsctx_moved_from {}
foreach name {u_clocks/u_div2_gate/u_cell u_clocks/u_div4_gate/u_cell} {
  # The tree builder moves each clock gate to the middle of its registers,
  # which left the root net 170 um long, with 170 ps of slew at the
  # divider gates (run r07). Bring the gates back beside the root buffer.
  set gate [$block findInst $name]
  $gate setLocation [expr {$root_x - [ord::microns_to_dbu 3.0]}] $root_y
  set pin [$gate findITerm CLK]
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $root_net
  if {[lsearch -exact $::dsctx_moved_from [$old_net getName]] < 0} {
    lappend ::dsctx_moved_from [$old_net getName]
  }
  puts "cts: $name moved from [$old_net getName] to [$root_net getName]"
}

# Moving the gates leaves the tree builder's delay chain for them driving
# nothing: take it out, net by net, back to a net that still has loads.
proc remove_dead_chain {block net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}
foreach name $::dsctx_moved_from {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    puts "cts: removed [remove_dead_chain $block $net] buffers left driving nothing from $name"
  }
}

# read the constraints again with the tree built
set ::clock_tree_built 1
source $::env(DSCTX_SDC)
estimate_parasitics -placement

# Mean late arrival over the register clock pins of one clock. scan_clk
# reaches the same pins through the entry muxes, and a pin's arrival is the
# latest over its clocks, so test_mode is held at 0 while it is measured.
proc mean_arrival {clock} {
  set_case_analysis 0 [get_ports test_mode]
  set result [mean_arrival_functional $clock]
  unset_case_analysis [get_ports test_mode]
  return $result
}
proc mean_arrival_functional {clock} {
  return [lindex [arrival_range $clock] 0]
}

# mean, earliest and latest late arrival over the register clock pins
proc arrival_range {clock} {
  set sum 0.0
  set count 0
  set earliest Inf
  set latest -Inf
  foreach pin [all_registers -clock_pins] {
    # scan_clk reaches every register through the same tree
    set names {}
    foreach found [get_property $pin clocks] {
      lappend names [get_name $found]
    }
    if {[lsearch -exact $names $clock] < 0} {
      continue
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  if {$count == 0} {
    error "cts: no register on $clock"
  }
  return [list [expr {$sum / $count}] $earliest $latest]
}

# Trunks of the divided trees. Their gates sit at the root, at the north
# edge, and the tree builder started each tree in the middle of its
# registers, up to 170 um away. Driven by the gate alone that wire took
# 100 ps (run r09). Repeat it every 70 um, then add clock buffers
# until the divided clock's mean arrival reaches clk_core's, so that the
# transfers between them see arrivals close together.
proc insert_clock_buffer {block driver name master} {
  set net [$driver getNet]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# spread a chain of buffers evenly from a point to the chain's first load
proc spread_chain {chain start_x start_y} {
  set last [[lindex $chain end] findITerm Y]
  set end_x $start_x
  set end_y $start_y
  foreach iterm [[$last getNet] getITerms] {
    if {$iterm ne $last} {
      lassign [[$iterm getInst] getLocation] end_x end_y
      break
    }
  }
  set step 0
  foreach buffer $chain {
    incr step
    set fraction [expr {double($step) / ([llength $chain] + 1)}]
    $buffer setLocation [expr {int($start_x + ($end_x - $start_x) * $fraction)}] \
      [expr {int($start_y + ($end_y - $start_y) * $fraction)}]
  }
}

set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set repeat_length [ord::microns_to_dbu 70.0]
set core_mean [mean_arrival clk_core]
foreach {clock gate} {
  clk_div2 u_clocks/u_div2_gate/u_cell
  clk_div4 u_clocks/u_div4_gate/u_cell
} {
  set chain {}
  set driver [[$block findInst $gate] findITerm GCLK]
  lassign [[$driver getInst] getLocation] start_x start_y
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm ne $driver} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      break
    }
  }
  set repeaters [expr {(abs($load_x - $start_x) + abs($load_y - $start_y)) / $repeat_length}]
  while {1} {
    if {[llength $chain] >= $repeaters} {
      set mean [mean_arrival $clock]
      puts [format "cts: %s mean arrival %.1f ps, clk_core %.1f ps, %d buffers on the trunk" \
        $clock $mean $core_mean [llength $chain]]
      if {$mean >= $core_mean - 5.0 || [llength $chain] >= $repeaters + 8} {
        break
      }
    }
    set inst [insert_clock_buffer $block $driver "${clock}_trunk_[llength $chain]" $clock_buffer]
    set driver [$inst findITerm Y]
    lappend chain $inst
    spread_chain $chain $start_x $start_y
    estimate_parasitics -placement
  }
}

# Hang each SRAM clock pin on the register tree of its clock, through a
# buffer of its own. Hung on a tree net itself, pin and wire slowed every
# leaf below that net by up to 60 ps (run r09). The buffer taps a tree net
# at its driver or at the input of one of its clock buffers, next to which
# it stands, and drives the wire to the SRAM. The skew limit counts the
# SRAM clock pins, so each SRAM is clocked within window_margin ps of its
# clock's register span, at sram_lead ps before the registers' mean where a
# tap allows. Hold at the SRAM inputs (50 ps at every corner) is met by
# delay cells. The tree builder names the register tree after the root net
# with _regs.
set sram_lead 10.0
set window_margin 15.0
set ::sram_reach [ord::microns_to_dbu 60.0]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set_case_analysis 0 [get_ports test_mode]
set windows {}
foreach clock {clk_core clk_div2 clk_div4} {
  lassign [arrival_range $clock] mean earliest latest
  dict set windows $clock [list [expr {$earliest - $window_margin}] [expr {$latest + $window_margin}] \
    [expr {$mean - $sram_lead}]]
  puts [format "cts: %s registers from %.1f to %.1f ps, mean %.1f ps" $clock $earliest $latest $mean]
}

# Tap within reach whose time plus the buffer's delay comes nearest to the
# target, inside the window where one can. The buffer adds about 25 ps and
# 0.55 ps a micron of wire to the SRAM (run r12), and offset corrects that
# for one SRAM. The leaves near an SRAM come too late with the buffer, so
# the inputs of the leaf buffers are taps too (run r14).
proc pick_tree_net {sram offset} {
  lassign [dict get $sram window] low high
  set best [dict get $sram nearest]
  set best_error Inf
  foreach candidate [dict get $sram candidates] {
    lassign $candidate net distance arrival
    if {$distance > $::sram_reach} {
      continue
    }
    set arrival [expr {$arrival + [buffer_delay $distance] + $offset}]
    set error [expr {abs($arrival - [dict get $sram target])}]
    if {$arrival < $low || $arrival > $high} {
      set error [expr {$error + 1000.0}]
    }
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

proc buffer_delay {distance} {
  return [expr {25.0 + 0.55 * [ord::dbu_to_microns $distance]}]
}

# hang a buffer's input on a tree net, beside the tap
proc hang_buffer {buffer candidate} {
  lassign $candidate net distance arrival x y
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# first pass, with the buffer's delay by distance
set srams {}
set sram_index 0
foreach entry $::sram_clocks {
  lassign $entry inst_name net_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set candidates {}
  foreach net [$block getNets] {
    if {![string match "clknet_*_${net_name}_regs" [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]
          && !([string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal])} {
        continue
      }
      lassign [pin_centre $iterm] x y
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $arrival \
        {*}[[$iterm getInst] getLocation]]
    }
  }
  set nearest ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    if {[string match clknet_leaf_* [[lindex $candidate 0] getName]]} {
      set nearest $candidate
      break
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of $net_name for $inst_name"
  }
  set window {}
  foreach clock [get_property [get_pins [[[lindex $nearest 0] getFirstOutput] getName]] clocks] {
    if {[dict exists $windows [get_name $clock]]} {
      set window [dict get $windows [get_name $clock]]
    }
  }
  if {$window eq ""} {
    error "cts: no functional clock on the tree of $inst_name"
  }
  set target [lindex $window 2]
  set window [lrange $window 0 1]
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$sram_index"]
  set buffer_net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  incr sram_index
  set sram [dict create name $inst_name pin $pin buffer $buffer candidates $candidates \
    nearest $nearest window $window target $target]
  set picked [pick_tree_net $sram 0.0]
  hang_buffer $buffer $picked
  dict set sram picked $picked
  lappend srams $sram
}

# second pass, with each buffer's delay as estimated
estimate_parasitics -placement
foreach sram $srams {
  set pin_name [[dict get $sram pin] getName]
  lassign [dict get $sram picked] net distance arrival
  set delay [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $arrival}]
  set again [pick_tree_net $sram [expr {$delay - [buffer_delay $distance]}]]
  if {$again ne $picked} {
    hang_buffer [dict get $sram buffer] $again
  }
}
estimate_parasitics -placement
foreach sram $srams {
  set pin_name [[dict get $sram pin] getName]
  lassign [dict get $sram window] low high
  puts [format "cts: %s clocked at %.1f ps, window %.1f to %.1f ps, target %.1f ps" [dict get $sram name] \
    [get_property [get_pins $pin_name] arrival_max_rise] $low $high [dict get $sram target]]
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# read the constraints again, since the port budgets follow the mean
# arrivals that the balance changed
source $::env(DSCTX_SDC)

# Delay the clk_core registers that exchange data with much later divided-
# clock registers. The divided trunks need two repeaters to reach their
# registers, which leaves those trees some 40 ps behind clk_core, and
# u_config's table registers, early on clk_core, send to lanes late on
# clk_div2 (run r38: 83.7 ps against the 80 ps rule once routed, 80.1 ps
# here). Each group of such registers on one tree net moves behind a buffer
# of its own, more in series where one is not enough. The 60 ps aim leaves
# room for routing, which moved the worst pair by 3.6 ps in r38.
source [file join [file dirname [info script]] crossing_pairs.tcl]

# The scan clocks behind the divider gates stay defined with test_mode at 0,
# but carry no path from scan_clk, so each pin is taken on its one
# functional clock.
proc register_arrivals {} {
  set clock_of {}
  set arrival {}
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
      if {![string match scan_* [get_name $clock]]} {
        lappend clocks [get_name $clock]
      }
    }
    if {[llength $clocks] != 1} {
      continue
    }
    set name [get_full_name $pin]
    dict set clock_of $name [lindex $clocks 0]
    dict set arrival $name [get_property $pin arrival_max_rise]
    dict set pins $name $pin
  }
  return [list $clock_of $arrival $pins]
}

# worst launch minus capture arrival over the pairs, and how many pass the aim
proc crossing_spread {pairs arrival aim} {
  set worst 0.0
  set over 0
  foreach pair $pairs {
    lassign $pair launch capture start end
    set difference [expr {abs([dict get $arrival $start] - [dict get $arrival $end])}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $aim} {
      incr over
    }
  }
  return [list $worst $over]
}

set crossing_aim 60.0
set delay_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
lassign [register_arrivals] clock_of arrival register_pins
set crossing [lindex [crossing_pairs {clk_core clk_div2 clk_div4} $clock_of] 0]
lassign [crossing_spread $crossing $arrival $crossing_aim] worst over
puts [format "cts: %d flop pairs across the core-derived clocks, worst %.1f ps, %d over %.0f ps" \
  [llength $crossing] $worst $over $crossing_aim]

# Move each group of registers short of its window behind a buffer of its
# own, more in series where one is not enough. A second pass takes the
# registers that the first made earlier by unloading their tree nets.
set group_index 0
foreach pass {1 2} {
  if {$pass > 1} {
    estimate_parasitics -placement
    set arrival [lindex [register_arrivals] 1]
  }
  # each clk_core register's window, from its partners' arrivals
  set partners {}
  foreach pair $crossing {
    lassign $pair launch capture start end
    if {$launch eq "clk_core"} {
      dict lappend partners $start [dict get $arrival $end]
    }
    if {$capture eq "clk_core"} {
      dict lappend partners $end [dict get $arrival $start]
    }
  }
  set groups {}
  dict for {name times} $partners {
    set low [expr {[tcl::mathfunc::max {*}$times] - $crossing_aim}]
    set high [expr {[tcl::mathfunc::min {*}$times] + $crossing_aim}]
    if {[dict get $arrival $name] >= $low} {
      continue
    }
    set pin [dict get $register_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] [list $iterm $pin $low $high]
  }

  # move each group behind its own buffers until every member reaches its window
  dict for {net_name members} $groups {
    set net [$block findNet $net_name]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "crossing_delay_${group_index}"
    set buffer [odb::dbInst_create $block $delay_buffer "${name}_0"]
    set buffer_net [odb::dbNet_create $block "${name}_0"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set chain 1
    while {1} {
      estimate_parasitics -placement
      set short -Inf
      set past -Inf
      foreach member $members {
        lassign $member iterm pin low high
        set time [get_property $pin arrival_max_rise]
        set short [expr {max($short, $low - $time)}]
        set past [expr {max($past, $time - $high)}]
      }
      puts [format "cts: %d clk_core registers from %s behind %d buffers, %.1f ps short of their windows, %.1f ps past" \
        [llength $members] $net_name $chain $short $past]
      if {$short <= 0.0 || $past > -10.0 || $chain >= 4} {
        break
      }
      set buffer [insert_clock_buffer $block [$buffer findITerm Y] "${name}_${chain}" $delay_buffer]
      set buffer_net [[$buffer findITerm Y] getNet]
      incr chain
    }
    incr group_index
  }
}

estimate_parasitics -placement
set arrival [lindex [register_arrivals] 1]
lassign [crossing_spread $crossing $arrival $crossing_aim] worst over
puts [format "cts: %d groups of clk_core registers delayed, worst pair now %.1f ps, %d over %.0f ps" \
  $group_index $worst $over $crossing_aim]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# tree as built
estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min

# repair with the tree in place
repair_timing_helper -setup

# Hold repair is bounded. With both corners loaded, a divided clock carries
# the slow corner's latency up to its gate at the fast corner too, so the
# repair chases scan shift links between the core and divided trees that
# sign-off, one corner at a time, sees far smaller. Unbounded, it had placed
# 12,000 buffers and was still running after 14 minutes.
#
# The kit's delay cells are freed for it. The platform bars every xp cell,
# the delay cells among them, and with buffers alone the SRAM inputs took
# 3,000 of 7,539 hold buffers (run r10).
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing_helper -hold -max_buffer_percent 8} message]} {
  puts "cts: hold repair stopped at its bound: $message"
}
# The tree's legalization and the delay cells lengthen nets that placement
# had repaired: r16's routed scan links, scan enable and reset nets reached
# 480 ps of slew at SS. Repair slew and capacitance again with the tree in
# place, with the flow's margins.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
report_check_types -max_slew -max_capacitance -violators
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
