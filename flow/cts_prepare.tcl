# Clock root and SRAM clocks

set block [ord::get_db_block]

# Put each entry mux at its clock port. Global placement draws the muxes
# toward the middle of their registers, so the port's driver drove some
# 100 um of wire and the mux the root of the tree: 150 ps of clk_core's
# insertion delay on the first tree (run r04) lay before its first buffer.
foreach {port mux} {clk_core u_clocks/u_core_mux hclk u_clocks/u_ahb_mux} {
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [ord::microns_to_dbu 2.0], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [ord::microns_to_dbu 2.0], [$box yMin]))}]
  foreach name [list $mux/u_cell $mux/u_select_inv] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cts_prepare: no $name"
    }
    $inst setLocation $x $y
  }
  puts "cts_prepare: $mux placed at its port $port, [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Drive the clk_core root from a clock buffer beside the mux, so that the
# mux sees one short load.
set mux_output [[$block findInst {u_clocks/u_core_mux/u_cell}] getFirstOutput]
set root_net [$mux_output getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clk_core_root_buffer]
set buffered_net [odb::dbNet_create $block clk_core_root]
$buffered_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {$iterm ne $mux_output} {
    $iterm disconnect
    $iterm connect $buffered_net
  }
}
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $buffered_net
lassign [[$mux_output getInst] getLocation] x y
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED

# find the divider cluster and the entry mux
set entry [$block findInst {u_clocks/u_core_mux/u_cell}]
set divider [$block findInst {u_clocks/u_div2_gate/u_cell}]
if {$entry eq "NULL" || $divider eq "NULL"} {
  error "cts_prepare: clock entry mux or divider gate not found"
}
lassign [$entry getLocation] entry_x entry_y
lassign [$divider getLocation] divider_x divider_y

# Global placement drew the divider gates, their phase counter and enable
# logic to the west, next to their loads, so the divided trees would start
# 150 um from the entry. Move the cluster beside the entry mux, so that the
# three trees start at one point.
set reach [ord::microns_to_dbu 15.0]
set target_x [expr {$entry_x - [ord::microns_to_dbu 8.0]}]
# The mux sits at the north edge, so the cluster, up to 15 um either side
# of its gate, goes below it.
set target_y [expr {$entry_y - [ord::microns_to_dbu 16.0]}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_clocks/*} $name]
      || [string match {u_clocks/u_core_mux/*} $name]
      || [string match {u_clocks/u_ahb_mux/*} $name]
      || [string match {u_clocks/u_reset_sync/*} $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $divider_x) > $reach || abs($y - $divider_y) > $reach} {
    continue
  }
  $inst setLocation [expr {$x - $divider_x + $target_x}] [expr {$y - $divider_y + $target_y}]
  incr moved
}
puts "cts_prepare: moved $moved divider cells to [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]"

# Split each large clock gate into clones, one for each group of its
# registers by location. The tree builder pads every other branch of
# clk_core to the latency of its deepest gated branch, and the one gate of
# the configuration copy, with 961 registers across 100 um, was that branch
# (run r07). The clones share the gate's clock and enable nets.
set gate_limit 160
set cloned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match {u_clocks/*} $name]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [expr {int(ceil([llength $sinks] / double($gate_limit)))}]
  if {$count < 2} {
    continue
  }

  # group the registers by k-means on their locations
  set sorted [lsort -integer -index 1 $sinks]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set pick [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $pick 1 2]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance Inf
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set centres {}
    foreach group_members $members {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group_members {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set size [expr {max(1, [llength $group_members])}]
      lappend centres [list [expr {int($sum_x / $size)}] [expr {int($sum_y / $size)}]]
    }
  }

  # keep the first group on the gate, give each other group a clone
  set master [$inst getMaster]
  for {set group 0} {$group < $count} {incr group} {
    lassign [lindex $centres $group] cx cy
    if {$group == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "${name}_clone$group"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$group"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink [lindex $members $group] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $gate setLocation $cx $cy
    $gate setPlacementStatus PLACED
  }
  puts "cts_prepare: $name split into $count gates of [lmap group $members {llength $group}] registers"
  incr cloned
}
puts "cts_prepare: $cloned clock gates split"

# legalize the moved cells
detailed_placement

# The tree builder puts macros on a tree of their own, which clocks the
# SRAMs well apart from the registers they talk to. Take their clock pins
# off the net here, and the tree's hook hangs them on the register tree.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_prepare: took [llength $::sram_clocks] SRAM clock pins off their nets"

# Clock cells in SLVT. The clock gates and the entry muxes are instantiated
# in LVT; their SLVT twins have the same pins and a shorter delay, which the
# clk_core insertion delay of the first tree (run r04) calls for. The tree's buffers
# are SLVT through CTS_BUF_LIST.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx2|AO22x2|INVx1)_ASAP7_75t_L$} $name]} {
    continue
  }
  if {[string match ICG* $name] || [regexp {u_(core|ahb)_mux/} [$inst getName]]} {
    set twin [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $name]]
    if {$twin eq "NULL"} {
      error "cts_prepare: no SLVT twin of $name"
    }
    if {![$inst swapMaster $twin]} {
      error "cts_prepare: [$inst getName] did not take $twin"
    }
    incr swapped
  }
}
puts "cts_prepare: $swapped clock gates and entry mux cells now SLVT"
