# Timing ECO on the routed database

set repo [file normalize [file join [file dirname [info script]] ..]]
foreach name {ECO_IN ECO_OUT SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES FILL_CELLS
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_REPORTS ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
file mkdir $::env(ECO_REPORTS)

# both corners, as in the flow
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $repo/constraints/flow.sdc
source $repo/flow/setup.tcl
set layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $layers -clock $layers

# extract the routed wires, the same for both corners
proc extract {name tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(ECO_REPORTS) $name.spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "eco: $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
# Before the repair, read a sign-off run's parasitics for each corner where
# ECO_SPEF_DIR names its folder (SS.spef and FF.spef), so that the repair
# starts from the figures that sign-off judges; else extract.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach {corner file} {slow SS.spef fast FF.spef} {
    set spef [file join $::env(ECO_SPEF_DIR) $file]
    if {![file exists $spef]} {
      error "eco: $spef is missing"
    }
    read_spef -corner $corner $spef
  }
  puts "eco: routed, before the repair, with sign-off parasitics"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
} else {
  extract routed "routed, before the repair"
}

source $repo/flow/eco_repair.tcl
set before [eco_snapshot $block]

# The repair reads the extracted wires; the nets it adds have none yet.
remove_fillers
global_route -start_incremental
eco_repair 20 20 $::env(ECO_HOLD_MARGIN)
lassign [eco_legalize_and_clear $block $before] added moved cleared
puts "eco: $added cells added, $moved moved or resized, wires of $cleared nets cleared"

global_route -end_incremental
detailed_route -output_drc [file join $::env(ECO_REPORTS) eco_drc.rpt] \
  -droute_end_iter 20 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract repaired "after the repair and routing"
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
