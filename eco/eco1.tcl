# ECO 1 on release 1.0's routed database

set repo [file normalize [file join [file dirname [info script]] ..]]
set eco_name eco1
set eco_label "ECO 1"
source $repo/eco/eco_procs.tcl
eco_check_env {ECO_IN ECO_OUT ECO_CONES ECO_REPORTS SLOW_LIB_FILES FAST_LIB_FILES
               RCX_RULES FILL_CELLS PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
file mkdir $::env(ECO_REPORTS)
set started [clock seconds]
set step_start $started

eco_open
step_done parasitics

# Fill goes back once the new nets are routed.
remove_fillers
source $repo/flow/eco_repair.tcl
set before [eco_snapshot $block]

# new written flags and the response registers' cones
eco_read_cones
global_route -start_incremental
eco_create_registers
eco_copy_gates
eco_hang_registers
step_done netlist

eco_sweep
step_done sweep

# place the new cells, then clock them and chain them
set new_cells $new_gates
foreach entry $new_registers {
  lappend new_cells [lindex $entry 0]
}
eco_place_cells $new_cells
eco_scan_enables
eco_leaf_buffers
step_done place

eco_splice_chain
eco_repair_hold
step_done hold

eco_legalize
step_done legalize

puts "eco1: placed, new nets without parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  write_db [file join $::env(ECO_REPORTS) placed.odb]
  puts "eco1: stopped after placement, as ECO_STOP asks"
  exit
}

eco_route
eco_antennas
eco_finish
