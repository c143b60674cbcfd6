# Clock root and SRAM clocks

set block [ord::get_db_block]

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
set target_y [expr {$entry_y - [ord::microns_to_dbu 3.0]}]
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
