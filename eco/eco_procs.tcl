# Netlist ECO on a routed database

# Each ECO script sets ::eco_name and ::repo and calls these in turn. The
# cones file (eco/cones.py) calls eco_gate and eco_register.

proc eco_check_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$::eco_name: $name is not set"
    }
  }
}

proc step_done {name} {
  set now [clock seconds]
  puts [format "$::eco_name: step %-10s %5d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Load the start database with both corners, as in the flow, and its
# parasitics.
proc eco_open {} {
  define_corners slow fast
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
  }
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
  }
  read_db $::env(ECO_IN)
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
  set ::clock_tree_built 1
  uplevel #0 [list source $::repo/constraints/flow.sdc]
  uplevel #0 [list source $::repo/flow/setup.tcl]
  set layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
  set_routing_layers -signal $layers -clock $layers

  # The start database's timing is read from the SPEF written beside it, not
  # extracted here: extract_parasitics encodes the routed wires again, and
  # the router then fails on the old wires (on the flow's small example
  # design it stopped with DRT-0206, a connectivity error, after a first
  # pass that kept them; without the extraction it rerouted the cleared
  # nets alone).
  if {![info exists ::env(ECO_SPEF)] || $::env(ECO_SPEF) eq ""} {
    set ::env(ECO_SPEF) "[file rootname $::env(ECO_IN)].spef"
  }
  if {![file exists $::env(ECO_SPEF)]} {
    error "$::eco_name: no parasitics $::env(ECO_SPEF) for the start database"
  }
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
  puts "$::eco_name: start database, parasitics of $::env(ECO_SPEF)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# extract the wires, the same for both corners
proc extract {name tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(ECO_REPORTS) $name.spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "$::eco_name: $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Database names escape the brackets that Yosys keeps in flat names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "$::eco_name: no instance $name in the database"
  }
  return $inst
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# nets whose pins change, and so lose their wires
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# The net of a cone input: a register's or macro's output pin, a port, or
# a net of the copied gates.
proc cone_net {key} {
  lassign $key kind name pin
  switch $kind {
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [named_net "$::eco_name\_[string map {/ _ [ _ ] _ . _ $ _} $name]_$pin"]
        $iterm connect $net
      }
      touch $net
      return $net
    }
    port {
      # Take an input behind its port buffer, as the old cones do.
      set net [[$::block findBTerm $name] getNet]
      set buffer ""
      foreach load [$net getITerms] {
        if {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
          set buffer [$load getInst]
          break
        }
      }
      if {$buffer eq ""} {
        error "$::eco_name: port $name has no port buffer"
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set net [$iterm getNet]
        }
      }
      touch $net
      return $net
    }
    net {
      return [named_net $name]
    }
  }
  error "$::eco_name: cone input '$key' is neither a pin, a port nor a net"
}

# read the cones
proc eco_gate {name master pins} {
  lappend ::gates [list $name $master $pins]
}

proc eco_register {name master data neighbours} {
  lappend ::registers [list $name $master $data $neighbours]
}

proc eco_read_cones {} {
  set ::gates {}
  set ::registers {}
  set ::touched [dict create]
  uplevel #0 [list source $::env(ECO_CONES)]
  puts "$::eco_name: [llength $::gates] gates and [llength $::registers] registers in the cones"
}

# Create the registers that the start database lacks, as scan flops. Both
# kinds have only QN, so the D side is the synthesized one.
proc eco_create_registers {} {
  set ::new_registers {}
  foreach entry $::registers {
    lassign $entry name master data neighbours
    if {[$::block findInst [db_name $name]] ne "NULL"} {
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
      error "$::eco_name: $name is a $master, which has no scan twin here"
    }
    set flop [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
    lappend ::new_registers [list $flop $neighbours]
  }
  puts "$::eco_name: [llength $::new_registers] registers created"
}

# copy the gates
proc eco_copy_gates {} {
  set ::new_gates {}
  foreach entry $::gates {
    lassign $entry name master pins
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
      error "$::eco_name: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell [db_name $name]]
    if {$inst eq "NULL"} {
      error "$::eco_name: $name exists already"
    }
    foreach {pin key} $pins {
      [$inst findITerm $pin] connect [cone_net $key]
    }
    lappend ::new_gates $inst
  }
}

# Hang each register's data pin on its new cone. A changed register's
# old cone is left to the sweep.
proc eco_hang_registers {} {
  foreach entry $::registers {
    lassign $entry name master data neighbours
    set iterm [[find_inst $name] findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    set net [cone_net $data]
    $iterm connect $net
    touch $net
  }
}

# Sweep the gates that no longer drive anything, cone by cone back.
proc eco_sweep {} {
  set removed 0
  set candidates [dict keys $::touched]
  while {[llength $candidates] > 0} {
    set next {}
    foreach net_name $candidates {
      set net [$::block findNet $net_name]
      if {$net eq "NULL"} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]} {
          continue
        }
        set outputs_used 0
        foreach iterm [$driver getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set outputs_used 1
          }
        }
        if {$outputs_used} {
          continue
        }
        foreach iterm [$driver getITerms] {
          set input [$iterm getNet]
          if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
            touch $input
            lappend next [$input getName]
          }
        }
        odb::dbInst_destroy $driver
        incr removed
      }
      dict unset ::touched $net_name
      odb::dbNet_destroy $net
    }
    set candidates [lsort -unique $next]
  }
  puts "$::eco_name: $removed cells of the old cones removed"
}

# the mean of the placed pins that a cell connects to
proc pin_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place each new cell at the mean of the pins that it connects to, placed
# cells first, a few rounds so that chains of new cells settle.
proc eco_place_cells {cells} {
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $cells {
      set mean [pin_mean $inst]
      if {$mean ne ""} {
        $inst setLocation {*}$mean
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "$::eco_name: [$inst getName] has no placed neighbour"
    }
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Hang a new flop's pin on the net of the nearest candidate whose net has
# room for it.
proc pick_net {flop candidates pin limit} {
  set best ""
  set best_distance 0
  foreach other $candidates {
    if {$other eq $flop || [lsearch -exact $::created $other] >= 0} {
      continue
    }
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set key [$net getName]
    if {[dict exists $::new_loads $key] && [dict get $::new_loads $key] >= $limit} {
      continue
    }
    set gap [distance $flop $other]
    if {$best eq "" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "$::eco_name: no $pin net with room for [$flop getName]"
  }
  set net [[$best findITerm $pin] getNet]
  dict incr ::new_loads [$net getName]
  [$flop findITerm $pin] connect $net
  touch $net
  return $best
}

# Clock each new flop from a leaf net of the same clock, and take a scan
# enable net, each from the nearest neighbour whose net has room. The first
# run of ECO 1 hung the flops on the nearest neighbour alone, and its scan
# enable net reached 602 ps of slew at SS against 320. Any scan flop serves
# for the scan enable, which is one net in function.
proc eco_scan_enables {} {
  set ::new_loads [dict create]
  set ::created {}
  foreach entry $::new_registers {
    lappend ::created [lindex $entry 0]
  }
  set scan_flops {}
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }
  set ::splice_points {}
  set ::clock_peers [dict create]
  foreach entry $::new_registers {
    lassign $entry flop neighbours
    set same_clock {}
    foreach name $neighbours {
      set other [$::block findInst [db_name $name]]
      if {$other ne "NULL" && [string match SDFH* [[$other getMaster] getName]]} {
        lappend same_clock $other
      }
    }
    if {[llength $same_clock] == 0} {
      error "$::eco_name: no scan flop on the clock of [$flop getName]"
    }
    dict set ::clock_peers $flop $same_clock
    set best ""
    foreach other $same_clock {
      set gap [distance $flop $other]
      if {$best eq "" || $gap < $best_gap} {
        set best $other
        set best_gap $gap
      }
    }
    pick_net $flop $scan_flops SE 2
    dict set ::splice_points [$best getName] $best
  }
}

# Give the new flops leaf buffers of their own, eight flops each, beside
# the leaf buffer that drives their nearest neighbour on the same clock and
# on its input net, so that the old leaves keep their load.
proc eco_leaf_buffers {} {
  set by_x {}
  foreach entry $::new_registers {
    set flop [lindex $entry 0]
    lappend by_x [list $flop [lindex [$flop getLocation] 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set group 0
  for {set first 0} {$first < [llength $by_x]} {incr first 8} {
    set members {}
    foreach pair [lrange $by_x $first [expr {$first + 7}]] {
      lappend members [lindex $pair 0]
    }
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set nearest ""
    foreach other [dict get $::clock_peers [lindex $members 0]] {
      lassign [$other getLocation] x y
      set gap [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $other
        set nearest_gap $gap
      }
    }
    set leaf [[[$nearest findITerm CLK] getNet] getName]
    set driver ""
    foreach iterm [[$::block findNet $leaf] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      error "$::eco_name: the clock net $leaf has no leaf buffer"
    }
    set buffer [odb::dbInst_create $::block [$driver getMaster] $::eco_name\_clock_leaf_$group]
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set parent [$iterm getNet]
        [$buffer findITerm [[$iterm getMTerm] getName]] connect $parent
        touch $parent
      }
    }
    # A net named as its driver breaks the netlists and the SPEF.
    set leaf_net [odb::dbNet_create $::block $::eco_name\_clock_leaf_net_$group]
    $leaf_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        $iterm connect $leaf_net
      }
    }
    foreach flop $members {
      [$flop findITerm CLK] connect $leaf_net
    }
    $buffer setLocation {*}$middle
    $buffer setPlacementStatus PLACED
    incr group
  }
  puts "$::eco_name: $group leaf buffers for the new flops"
}

# Splice the new flops into the chain in front of the neighbour nearest to
# their middle, ordered by nearest neighbour from the chain's side, and
# write the new flops' order.
proc eco_splice_chain {} {
  set sum_x 0
  set sum_y 0
  foreach entry $::new_registers {
    lassign [[lindex $entry 0] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $::new_registers]
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  set splice ""
  dict for {name flop} $::splice_points {
    lassign [$flop getLocation] x y
    set gap [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$splice eq "" || $gap < $splice_gap} {
      set splice $flop
      set splice_gap $gap
    }
  }
  set chain_in [[$splice findITerm SI] getNet]
  if {$chain_in eq "NULL"} {
    error "$::eco_name: [$splice getName] is on no scan chain"
  }
  set remaining {}
  foreach entry $::new_registers {
    lappend remaining [lindex $entry 0]
  }
  set order {}
  set here $splice
  while {[llength $remaining] > 0} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach flop $remaining {
      set gap [distance $here $flop]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best_index $index
        set best_distance $gap
      }
      incr index
    }
    set here [lindex $remaining $best_index]
    lappend order $here
    set remaining [lreplace $remaining $best_index $best_index]
  }
  # the chain runs into the last flop found, so reverse to end at the splice
  set order [lreverse $order]
  set link $chain_in
  touch $chain_in
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    touch $link
  }
  [$splice findITerm SI] disconnect
  [$splice findITerm SI] connect $link
  set scan_report [open [file join $::env(ECO_REPORTS) scan_order.txt] w]
  puts $scan_report "# new flops spliced into the chain in front of [$splice getName]"
  puts $scan_report "# after the flop that drives [$chain_in getName]"
  foreach flop $order {
    puts $scan_report [$flop getName]
  }
  puts $scan_report [$splice getName]
  close $scan_report
  puts "$::eco_name: [llength $order] flops spliced in front of [$splice getName]"
}

# Repair hold on the new paths. The old nets keep their extracted
# parasitics and the new ones have none yet, so hold reads pessimistic.
proc eco_repair_hold {} {
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
}

# legalize the new cells alone and clear the touched nets' wires
proc eco_legalize {} {
  lassign [eco_legalize_and_clear $::block $::before] added moved cleared
  set extra 0
  dict for {name value} $::touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr extra
    }
  }
  puts "$::eco_name: $added cells added, $moved moved or resized, wires of [expr {$cleared + $extra}] nets cleared"
}

proc eco_detailed_route {} {
  detailed_route -output_drc [file join $::env(ECO_REPORTS) drc.rpt] \
    -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5
}

# Update the changed nets' guides, then route the nets without wires.
# ECO_REROUTE = held (the default in eco/eco.mk) routes the nets without
# wires, and the routed nets that the new cells block or whose wires pass
# over a new cell's pin, in a session of their own against every other
# wire held fixed (eco/held_route.py), and copies their wires back, so that
# no other net is rerouted (release 1.2, run r28: 1,152 nets). ECO_REROUTE
# = all clears every signal and clock wire and routes the block again from
# its guides (release 1.1, run r25). Left empty, only the touched nets are
# routed on the routed block, which on r25 took the router as long per pass
# as a full route and left two untouched flop inputs without an access
# point (DRT-1231).
proc eco_route {} {
  global_route -end_incremental
  step_done global
  set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : ""}]
  if {$reroute ni {"" all held}} {
    error "$::eco_name: ECO_REROUTE must be empty, all or held, not $reroute"
  }
  if {$reroute eq "all"} {
    set rerouted 0
    foreach net [$::block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "$::eco_name: wires of $rerouted nets cleared for the detailed route"
  }
  if {$reroute eq "held"} {
    # list the cells that the ECO added, moved or resized, which held wires
    # may no longer cross
    set new_cells [file join $::env(ECO_REPORTS) new_cells.txt]
    set out [open $new_cells w]
    puts $out "# cells added, moved or resized by $::eco_label"
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![dict exists $::before $name]
          || [dict get $::before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        puts $out $name
      }
    }
    close $out
    set patched [file join $::env(ECO_REPORTS) patched.odb]
    set routed_wires [file join $::env(ECO_REPORTS) routed_wires.txt]
    write_db $patched
    step_done write
    if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "patched"} {
      puts "$::eco_name: stopped before the held route, as ECO_STOP asks"
      exit
    }

    # route in a session of its own and copy the wires back
    set ::env(HELD_IN) $patched
    set ::env(HELD_OUT) $routed_wires
    set ::env(HELD_REPORTS) $::env(ECO_REPORTS)
    set ::env(HELD_LAYERS) "$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)"
    set ::env(HELD_THREADS) [thread_count]
    set ::env(HELD_NEW_CELLS) $new_cells
    exec openroad -no_init -python -threads [thread_count] -exit $::repo/eco/held_route.py \
      >@ stdout 2>@ stderr
    uplevel #0 [list source $::repo/eco/held_wires.tcl]
    eco_read_wires $::block $routed_wires
  } else {
    eco_detailed_route
  }
  step_done detailed
}

# Rerouted nets can break the antenna rule again: repair and route again,
# five rounds at most, as in the flow's route stage
# (MAX_REPAIR_ANTENNAS_ITER_DRT).
proc eco_antennas {} {
  set round 0
  while {[check_antennas] > 0 && $round < 5} {
    incr round
    puts "$::eco_name: antenna repair, round $round"
    if {[repair_antennas]} {
      eco_detailed_route
    }
  }
  step_done antennas
}

# Fill, supplies and the database. The database is written before the
# extraction: extract_parasitics encodes the routed wires again, turning
# the router's patches into short segments without extension that the GDS
# does not carry (r23 and r24 kept 6 RECT patches of the route's ~180,000
# and failed LVS on such segments). The wires that it reads are the same;
# its timing is only reported.
proc eco_finish {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(ECO_OUT)
  puts "$::eco_name: wrote $::env(ECO_OUT)"
  extract after "after $::eco_label, extracted"
  puts "$::eco_name: [expr {[clock seconds] - $::started}] s in all"
}
