# Repair, legalization and wire clearing shared by the timing ECOs
# (flow/eco.tcl in a session of its own, flow/route_eco.tcl in the routing
# session). Procedures only; each script calls them in turn.

# every cell's place and master before the repair
proc eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# Slew and capacitance with the flow's margins, then setup by sizing,
# threshold swaps and buffers, then hold with the kit's delay cells, as in
# the tree step.
proc eco_repair {slew_margin cap_margin hold_margin} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,vt_swap,sizeup,swap,buffer" \
    -skip_gate_cloning -max_buffer_percent 1
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3
}

# Legalize with every untouched cell locked, so that only new and resized
# cells move; then clear the wires of each net whose pins were added, moved
# or resized, so that the router draws them again, and keep every other
# net's routing. Returns the counts of added and changed cells and of
# cleared nets.
proc eco_legalize_and_clear {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
      }
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return [list $added $changed $cleared]
}
