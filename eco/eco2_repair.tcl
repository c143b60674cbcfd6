# ECO 2: listed nets routed again on the routed database

set repo [file normalize [file join [file dirname [info script]] ..]]
set eco_name eco2
set eco_label "ECO 2's repair"
source $repo/eco/eco_procs.tcl
eco_check_env {REPAIR_IN REPAIR_OUT REPAIR_NETS ECO_REPORTS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
file mkdir $::env(ECO_REPORTS)
set started [clock seconds]
set step_start $started

read_db $::env(REPAIR_IN)
set block [ord::get_db_block]
remove_fillers

# Each listed net loses its wires and is routed again in a held session. Its
# driver counts as a new cell there, which the session needs; the other
# wires kept their distance from these nets' pins in the ECO's route.
set names {}
set in [open $::env(REPAIR_NETS) r]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend names $line
  }
}
close $in
if {[llength $names] == 0} {
  error "eco2: $::env(REPAIR_NETS) names no net"
}
set cells [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco2: net $name has no wires to route again"
  }
  if {[llength [$net getGuides]] == 0} {
    error "eco2: net $name has no route guides"
  }
  odb::dbWire_destroy [$net getWire]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
}
set new_cells [file join $::env(ECO_REPORTS) repair_cells.txt]
set out [open $new_cells w]
puts $out "# drivers of the nets that ECO 2's repair routes again"
foreach name [dict keys $cells] {
  puts $out $name
}
close $out
puts "eco2: [llength $names] nets to route again, [dict size $cells] drivers"

# route them against every other wire held, as the ECO's route did
set patched [file join $::env(ECO_REPORTS) repair_patched.odb]
set routed_wires [file join $::env(ECO_REPORTS) repair_wires.txt]
write_db $patched
set ::env(HELD_IN) $patched
set ::env(HELD_OUT) $routed_wires
set ::env(HELD_REPORTS) $::env(ECO_REPORTS)
set ::env(HELD_LAYERS) "$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)"
set ::env(HELD_THREADS) [thread_count]
set ::env(HELD_NEW_CELLS) $new_cells
exec openroad -no_init -python -threads [thread_count] -exit $repo/eco/held_route.py >@ stdout 2>@ stderr
source $repo/eco/held_wires.tcl
eco_read_wires $block $routed_wires
step_done detailed

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(REPAIR_OUT)
puts "eco2: wrote $::env(REPAIR_OUT), [expr {[clock seconds] - $started}] s in all"
