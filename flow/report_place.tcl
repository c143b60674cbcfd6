# Placement report

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(DSCTX_ROOT)/constraints/func.sdc
source $::env(DSCTX_ROOT)/flow/setup.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
file mkdir $::env(REPORTS)

# cells by threshold flavour
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "report: %d standard cells, %d SLVT (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]

# setup slack by clock, ideal clocks, at the slow corner in mode func
foreach group {clk_core clk_div2 clk_div4 hclk} {
  set worst 0.0
  set sum 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $group -sort_by_slack \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set sum [expr {$sum + $slack}]
      incr failing
    }
  }
  puts [format "report: %-9s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $group $worst $sum $failing]
}

# the bounded crossings and the reset
set worst 0.0
foreach path [find_timing_paths -path_group [list {path delay}] -sort_by_slack -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
puts [format "report: max delay WNS %8.1f ps" $worst]

report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS)/place_setup_end.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} \
  > $::env(REPORTS)/place_setup_paths.rpt
puts "report: paths in $::env(REPORTS)"
