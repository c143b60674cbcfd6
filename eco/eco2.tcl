# ECO 2 on release 1.2's routed database

set repo [file normalize [file join [file dirname [info script]] ..]]
set eco_name eco2
set eco_label "ECO 2"
source $repo/eco/eco_procs.tcl
eco_check_env {ECO_IN ECO_OUT ECO_CONES ECO_REPORTS SLOW_LIB_FILES FAST_LIB_FILES
               RCX_RULES FILL_CELLS PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
file mkdir $::env(ECO_REPORTS)
set started [clock seconds]
set step_start $started

eco_open
step_done parasitics

remove_fillers
source $repo/flow/eco_repair.tcl
set before [eco_snapshot $block]

# the response registers' new cones
eco_read_cones
global_route -start_incremental
eco_create_registers
if {[llength $new_registers] > 0} {
  error "eco2: the cones name [llength $new_registers] registers that release 1.2 lacks; the patch adds none"
}
eco_copy_gates
eco_hang_registers
step_done netlist

eco_sweep
step_done sweep

# The new gates go beside the AHB bank registers that they feed and read.
eco_place_cells $new_gates
step_done place

# The patch adds no flop, so every chain keeps release 1.2's order.
set scan_report [open [file join $::env(ECO_REPORTS) scan_order.txt] w]
puts $scan_report "# ECO 2 adds no flop: every scan chain keeps release 1.2's order"
close $scan_report

eco_repair_hold
step_done hold

eco_legalize
step_done legalize

puts "eco2: placed, new nets without parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  write_db [file join $::env(ECO_REPORTS) placed.odb]
  puts "eco2: stopped after placement, as ECO_STOP asks"
  exit
}

eco_route
eco_antennas
eco_finish
