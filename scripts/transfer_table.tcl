#!/bin/sh
# Transfer slack table \
CHECK_ARGS="$*" timeout 3600 openroad -no_init -no_splash -threads 4 -exit "$0" || { status=$?; [ $status -eq 2 ] || echo "transfer-table: FAIL, openroad ended with status $status"; exit 1; }; exit 0

source [file join [file dirname [info script]] layout_session.tcl]
set tag transfer-table

# take the database and optional SPEF for the slow and the fast corner
lassign $::env(CHECK_ARGS) odb slow_spef fast_spef
if {$odb eq "" || ![file exists $odb]} {
  give_up $tag "no database '$odb'"
}
puts "$tag: [file normalize $odb]"

# read the design at both corners
define_corners slow fast
read_libraries $tag SS slow
read_libraries $tag FF fast
read_db $odb
set block [ord::get_db_block]
check_liberty $tag $block

# propagate the clocks once a tree is built
set buffered [tree_sinks]
set ::clock_tree_built [expr {$buffered > 0}]
set clocking [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks, no tree yet"}]
puts "$tag: $clocking"
read_sdc $repo_root/constraints/func.sdc
source $repo_root/flow/setup.tcl
set parasitics [read_parasitics $tag $block [dict create slow $slow_spef fast $fast_spef]]

# Find the worst slack over the endpoints of one direction. Scan inputs
# carry no data in mode func, so their paths are left out.
proc worst_slack {launch capture side corner} {
  set worst ""
  set pin ""
  set count 0
  foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                 -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint lib_pin_name] eq "SI"} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set pin [get_full_name $endpoint]
    }
    incr count
  }
  return [list $worst $count $pin]
}

# judge six directions, setup at SS and hold at both corners
set clocks {clk_core clk_div2 clk_div4}
set failures 0
set rows {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    lassign [worst_slack $launch $capture max slow] setup endpoints setup_pin
    lassign [worst_slack $launch $capture min slow] hold_slow unused hold_slow_pin
    lassign [worst_slack $launch $capture min fast] hold_fast unused hold_fast_pin
    set row [list $launch $capture $endpoints]
    set failed {}
    foreach slack [list $setup $hold_slow $hold_fast] pin [list $setup_pin $hold_slow_pin $hold_fast_pin] \
      check {"setup SS" "hold SS" "hold FF"} {
      if {$slack eq ""} {
        lappend failed "$check has no path"
        lappend row "none"
      } else {
        if {$slack < 0} {
          lappend failed [format "%s %.1f ps at %s" $check $slack $pin]
        }
        lappend row [format %.1f $slack]
      }
    }
    lappend rows $row
    if {[llength $failed]} {
      puts "$tag: FAIL $launch to $capture, $endpoints endpoints, [join $failed {, }]"
      incr failures
    } else {
      puts "$tag: PASS $launch to $capture, $endpoints endpoints"
    }
  }
}

# print the table as an RST fragment and keep a copy
set lines {}
lappend lines ".. list-table:: Worst slack between the core-derived clocks (ps), mode func"
lappend lines "   :header-rows: 1"
lappend lines ""
foreach heading {Launch Capture Endpoints "Setup, SS" "Hold, SS" "Hold, FF"} {
  lappend lines [expr {$heading eq "Launch" ? "   * - $heading" : "     - $heading"}]
}
foreach row $rows {
  set first 1
  foreach value $row {
    lappend lines [expr {$first ? "   * - $value" : "     - $value"}]
    set first 0
  }
}
set fragment [join $lines \n]
set file [file join $scratch transfer_table_[file rootname [file tail $odb]].rst]
set channel [open $file w]
puts $channel $fragment
close $channel
puts ""
puts $fragment
puts ""
puts "$tag: [file tail $odb], $clocking, $parasitics parasitics; table in $file"

if {$failures} {
  puts "$tag: FAIL, $failures of 6 directions"
  exit 2
}
puts "$tag: PASS"
