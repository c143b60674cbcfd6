# Timing ECO in the routing session
#
# Sourced by ORFS after detailed routing (POST_DETAIL_ROUTE_TCL) when
# ROUTE_ECO is 1. A timing ECO in a session of its own started the router
# cold: pin access for every instance and a first pass over every net's
# guides (r16: 17 min of pin access at 8 threads, then 7.4 min for the
# first 10% of the pass). Here the router's second call starts from the
# routed block in memory. On the kit's gcd example (430 cells, 2 threads)
# it still ran pin access and a first pass over the whole block, in 15 s
# against the first call's 27 s, and was clean after its second pass; it
# has not yet run on this block.
#
# The routed wires are extracted and read for both corners; then slew and
# capacitance, setup (sizing, threshold swaps and buffers) and hold are
# repaired, only new and resized cells are legalized, the changed nets lose
# their wires, and the router runs again.

foreach name {RCX_RULES REPORTS_DIR ROUTE_ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_eco: $name is not set"
  }
}
set block [ord::get_db_block]
set eco_dir [file join $::env(REPORTS_DIR) route_eco]
file mkdir $eco_dir

proc route_eco_extract {dir name tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $dir $name.spef]
  write_spef $spef
  # the same wires for each corner that the flow loaded
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  puts "route_eco: $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
set start [clock seconds]
route_eco_extract $eco_dir routed "routed, before the repair"

source [file join [file dirname [info script]] eco_repair.tcl]
set before [eco_snapshot $block]
global_route -start_incremental
eco_repair $::env(SLEW_MARGIN) $::env(CAP_MARGIN) $::env(ROUTE_ECO_HOLD_MARGIN)
lassign [eco_legalize_and_clear $block $before] added changed cleared
puts "route_eco: $added cells added, $changed moved or resized, wires of $cleared nets cleared"
global_route -end_incremental

set reroute [clock seconds]
detailed_route -output_drc [file join $eco_dir drc.rpt] \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts [format "route_eco: repair %d s, reroute %d s" \
  [expr {$reroute - $start}] [expr {[clock seconds] - $reroute}]]

route_eco_extract $eco_dir repaired "after the repair and the reroute"
