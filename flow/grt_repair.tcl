# Repair on global-route parasitics
#
# r16's routed database had 27 pins over the 320 ps slew limit at SS, on
# nets that grew after placement's repair (scan links that hold repair
# lengthened, the scan enable and reset nets after the tree's legalization),
# and missed hold by 2.7 ps at FF on three scan links that the tree step
# had left 8.8 ps above zero. Routing's estimate is closer to extraction
# than placement's, so slew, capacitance and hold are repaired here once
# more, before detailed routing.
#
# Setup is repaired here too. On r19's first global route the estimate read
# -24.2 ps before this repair and -40.3 ps after the hold repair alone,
# whose delay cells took slack from paths that were already short.
#
# ORFS sources this hook inside a procedure, after global routing and
# before it writes the guides' file and the database.

set ::clock_tree_built 1
source $::env(DSCTX_SDC)
estimate_parasitics -global_routing

proc grt_repair_report {tag} {
  puts "grt_repair: $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
grt_repair_report "after global routing"

# Setup first, by sizing, threshold swaps and buffers; then hold, with the
# kit's delay cells as in the tree step and without taking setup below
# zero; then slew and capacitance, so that a delay cell that drives a long
# wire is repaired too.
repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -skip_gate_cloning -max_buffer_percent 1
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
if {[catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0 \
              -max_buffer_percent 3} message]} {
  puts "grt_repair: hold repair stopped at its bound: $message"
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# legalize the new and resized cells and route the nets they changed
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
grt_repair_report "after the repair"

# the guides' file was written before this hook
write_guides $::env(RESULTS_DIR)/route.guide
