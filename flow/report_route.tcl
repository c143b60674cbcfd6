# Routed design report

# Each session loads one corner, because with two loaded a divided clock
# takes the slow corner's latency up to its gate at the fast one too.
set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
source $::env(DSCTX_ROOT)/flow/setup.tcl

# read the extracted parasitics, else estimate them
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(DSCTX_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
set name $::env(STAGE)_${mode}_$corner
file mkdir $reports

# slack summary
foreach delay {max min} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack \
                  -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  puts [format "report: %-5s %-4s %-3s WNS %8.1f ps  TNS %11.1f ps  %d failing endpoints" \
    $mode $corner $delay $worst $total $failing]
}

# worst paths
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} \
  > $reports/${name}_setup_paths.rpt
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} \
  > $reports/${name}_hold_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/${name}_setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/${name}_hold_end.rpt

# tree skew and insertion delay
report_clock_latency > $reports/${name}_latency.rpt
report_clock_skew -setup > $reports/${name}_skew.rpt
report_clock_skew -hold >> $reports/${name}_skew.rpt

# the symbol vector, clk_div4 into clk_core
if {$mode eq "func"} {
  report_checks -from [get_clocks clk_div4] -to [get_clocks clk_core] -path_delay min_max \
    -format full_clock_expanded > $reports/${name}_vector.rpt
}

report_design_area
puts "report: reports in $reports"
