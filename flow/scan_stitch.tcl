# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8
set band [ord::microns_to_dbu 2.16]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return ""
}

# walk from a clock pin back through gates and buffers to its entry mux
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set iterm [input_of $inst]
    } else {
      return [$inst getName]
    }
  }
}

# Order one stripe of flops as a loop that starts and ends at its south
# end: north through the western half in bands, back south through the
# eastern half.
proc order_stripe {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] \
    direction {increasing decreasing} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    foreach entry [lsort -$direction -integer -index 0 $keyed] {
      lappend ordered [lindex $entry 2 0]
    }
  }
  return $ordered
}

proc is_first_stage {inst} {
  return [regexp {(^|[/.])meta[^/.]*$} [$inst getName]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# sort the scan flops by clock tree
set trees {hclk {} core {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {[string match *u_ahb_mux* $root]} {
    set tree hclk
  } elseif {[string match *u_core_mux* $root]} {
    set tree core
  } else {
    error "scan: [$inst getName] is clocked from '$root', outside both trees"
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend trees $tree [list $inst $x $y [$clock_net getName]]
}

# Order a stripe by clock group: the flops on one clock net (the
# free tree of a clock, or one clock gate's output) follow each other, each
# group as its own loop, groups from west to east. Neighbours on one chain
# then sit on one branch of the tree, and only the links between groups
# cross from a gated branch to another, which keeps the hold repair on the
# scan inputs small. The first clock tree, stitched by location alone, had
# its worst hold miss on such a link.
proc order_by_group {flops band} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[order_stripe [lindex $entry 1] $band]
  }
  return $ordered
}
set total [expr {[llength [dict get $trees hclk]] + [llength [dict get $trees core]]}]

# A chain holds flops of one clock tree only, hclk's or the core's, so no
# lockup latch is needed. The trees share the chains by flop count.
set hclk_chains [expr {max(1, round($chain_count * double([llength [dict get $trees hclk]]) / $total))}]
set shares [dict create hclk $hclk_chains core [expr {$chain_count - $hclk_chains}]]

# cut each tree into stripes by x, one a chain
set chains {}
dict for {tree flops} $trees {
  set count [dict get $shares $tree]
  set by_x [lsort -integer -index 1 $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $by_x] / $count}]
    set last [expr {($index + 1) * [llength $by_x] / $count - 1}]
    set chain [order_by_group [lrange $by_x $first $last] $band]

    # A synchronizer's first stage must not drive a port, so such a flop
    # never ends a chain.
    for {set end [expr {[llength $chain] - 1}]} {$end > 0} {incr end -1} {
      if {![is_first_stage [lindex $chain $end]]} {
        break
      }
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    lappend chains [list $tree $chain]
  }
}

# give the chain that starts furthest west the westmost scan_in pin
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  lappend ports [list $index [[$bterm getBBox] xMin]]
}
set ports [lsort -integer -index 1 $ports]
set starts {}
foreach entry $chains {
  lappend starts [list $entry [lindex [[lindex $entry 1 0] getLocation] 0]]
}
set starts [lsort -integer -index 1 $starts]

# connect the chains
foreach start $starts port $ports {
  lassign [lindex $start 0] tree chain
  set index [lindex $port 0]

  # chain input
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  [[lindex $chain 0] findITerm SI] connect $net

  # flop to flop
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set previous [lindex $chain [expr {$position - 1}]]
    set net [net_of [$previous findITerm QN] "[$previous getName]_scan_out"]
    [[lindex $chain $position] findITerm SI] connect $net
  }

  # Chain output. The port was tied low, directly or through the port
  # buffer, and now takes the last flop instead.
  set last [lindex $chain end]
  set last_net [net_of [$last findITerm QN] "[$last getName]_scan_out"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  set driver [expr {$old_net eq "NULL" ? "" : [driver_of $old_net]}]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [input_of [$driver getInst]]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $last_net
  } else {
    if {$old_net ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $last_net
  }

  # remove the tie cell once it drives nothing
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set tie [driver_of $old_net]
    if {[llength [$old_net getITerms]] == 1 && $tie ne ""
        && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  }

  puts [format "scan: chain %d, %s tree, %d flops, %s to %s" $index $tree [llength $chain] \
    [[lindex $chain 0] getName] [$last getName]]
}

# Port buffers. buffer_ports ran before the chains existed, when the scan
# inputs were unread and the scan outputs tied, so it left those ports bare,
# and r08's sign-off found 9 scan ports that met logic with no buffer. Each
# test port that meets a cell other than a buffer gets one now, placed at
# the port inside the core. It is not marked dont_touch, since placement's
# repair must still buffer the long net behind a scan output's buffer
# (RSZ-3006 otherwise). The shift hold repair at a scan input then has a net of its own,
# behind the buffer, to put its delay cells on.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}
proc port_buffer_at {block master core bterm name} {
  set box [$bterm getBBox]
  set x [clamp [expr {([$box xMin] + [$box xMax]) / 2}] [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
  set y [clamp [expr {([$box yMin] + [$box yMax]) / 2}] [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(scan_in|scan_out)\[([0-9]+)\]$|^(scan_en|test_mode)$} $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set tag [regsub -all {[\[\]]} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    set bare 0
    foreach iterm $loads {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare || [llength $loads] == 0} {
      continue
    }
    set inst [port_buffer_at $block $port_buffer $core $bterm port_buffer_$tag]
    set inner [odb::dbNet_create $block ${tag}port_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        && [llength [$net getITerms]] == 1} {
      continue
    }
    set inst [port_buffer_at $block $port_buffer $core $bterm port_buffer_$tag]
    set outer [odb::dbNet_create $block ${tag}port_net]
    $bterm disconnect
    $bterm connect $outer
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $outer
  }
  incr buffered
  puts "scan: port buffer on $name"
}
puts "scan: $buffered port buffers"
