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

# STATUS.CORE_BUSY reads core_busy_seen ORed with the running quiet count.
# Every other use of core_busy_seen in the patched RTL is masked by the
# count having run out, so every reader of the synchronizer can take the OR
# alike. One gate on the synchronizer's output gives it, where copying the
# read data's cone would add 329 gates. The flops have only QN, so the gate
# forms the complement: QN of the synchronizer and of the three count bits,
# all high when core_busy_seen is low and the count is zero.
set sync [find_inst {u_ahb/u_core_busy_sync/q$_DFF_P_}]
set busy_n [[$sync findITerm QN] getNet]
set busy_gate [odb::dbInst_create $block [$db findMaster AND4x2_ASAP7_75t_L] u_ahb/eco2_busy_status]
set busy_status_n [odb::dbNet_create $block eco2_busy_status_n]
set moved 0
foreach iterm [$busy_n getITerms] {
  if {[$iterm getIoType] eq "OUTPUT" || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  $iterm disconnect
  $iterm connect $busy_status_n
  incr moved
}
[$busy_gate findITerm A] connect $busy_n
foreach {pin register} {B {u_ahb/quiet[0]$_SDFFE_PN0P_} C {u_ahb/quiet[1]$_SDFFE_PN1P_}
                        D {u_ahb/quiet[2]$_SDFFE_PN1P_}} {
  [$busy_gate findITerm $pin] connect [[[find_inst $register] findITerm QN] getNet]
}
[$busy_gate findITerm Y] connect $busy_status_n
touch $busy_n
touch $busy_status_n
lappend new_gates $busy_gate
puts "eco2: $moved readers of core_busy_seen moved behind [$busy_gate getName]"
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
