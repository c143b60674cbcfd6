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
# where the core tree starts.
set root_net [[[$block findInst {u_clocks/u_core_mux/u_cell}] getFirstOutput] getNet]
foreach name {u_clocks/u_div2_gate/u_cell u_clocks/u_div4_gate/u_cell} {
  set pin [[$block findInst $name] findITerm CLK]
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $root_net
  puts "cts: $name moved from [$old_net getName] to [$root_net getName]"
}

# Hang each SRAM clock pin on the nearest leaf of its clock's register
# tree. The tree builder names that tree after the root net with _regs, and
# gives the clock gates a tree of their own under the root net's name.
foreach entry $::sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] pin_x pin_y
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_${net_name}_regs" [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    puts "cts: no leaf of $net_name found, $inst_name goes back on its root net"
    set best [$block findNet $net_name]
  }
  $pin connect $best
  puts [format "cts: %s on %s, driver %.1f um away" $inst_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# read the constraints again with the tree built
set ::clock_tree_built 1
source $::env(DSCTX_SDC)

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
if {[catch {repair_timing_helper -hold -max_buffer_percent 5} message]} {
  puts "cts: hold repair stopped at its bound: $message"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
