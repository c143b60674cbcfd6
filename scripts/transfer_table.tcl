#!/bin/sh
# Transfer slack table, one corner a session \
for corner in SS FF; do CHECK_CORNER=$corner CHECK_ARGS="$*" timeout 3600 openroad -no_init -no_splash -threads 4 -exit "$0" || { status=$?; [ $status -eq 2 ] || echo "transfer-table: FAIL, openroad ended with status $status at $corner"; exit 1; }; done; exit 0

# With both corners loaded in one session, a divided clock's latency mixes
# them, so each corner is read in a session of its own, as sign-off does: SS
# gives setup and hold at SS and keeps them in a file, FF gives hold at FF
# and the table.

source [file join [file dirname [info script]] layout_session.tcl]
set tag transfer-table

# take the database and optional SPEF for the slow and the fast corner
lassign $::env(CHECK_ARGS) odb slow_spef fast_spef
if {$odb eq "" || ![file exists $odb]} {
  give_up $tag "no database '$odb'"
}
puts "$tag: [file normalize $odb]"

set corner $::env(CHECK_CORNER)
set partial [file join $scratch transfer_table_[file rootname [file tail $odb]]_SS.tcl]
if {$corner eq "SS"} {
  file delete -force $partial
} elseif {$corner ne "FF"} {
  give_up $tag "no corner '$corner'"
}

# read the design at this corner alone
read_libraries $tag $corner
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
set spef [expr {$corner eq "SS" ? $slow_spef : $fast_spef}]
set parasitics [read_parasitics $tag $block [dict create $corner $spef]]

# Find the worst slack over the endpoints of one direction. Scan inputs
# carry no data in mode func, so their paths are left out.
proc worst_slack {launch capture side} {
  set worst ""
  set pin ""
  set count 0
  foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                 -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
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

# judge six directions: setup and hold at SS in the first session, hold at
# FF in the second
set clocks {clk_core clk_div2 clk_div4}
set directions {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      lappend directions [list $launch $capture]
    }
  }
}
if {$corner eq "SS"} {
  set results {}
  foreach direction $directions {
    lassign $direction launch capture
    lassign [worst_slack $launch $capture max] setup endpoints setup_pin
    lassign [worst_slack $launch $capture min] hold_slow unused hold_slow_pin
    lappend results [list $endpoints $setup $setup_pin $hold_slow $hold_slow_pin]
  }
  set channel [open $partial w]
  puts $channel [list set slow_results $results]
  puts $channel [list set slow_source "[file tail $odb], $clocking, $parasitics parasitics"]
  close $channel
  puts "$tag: SS done, [llength $results] directions kept in $partial"
  exit 0
}
if {![file exists $partial]} {
  give_up $tag "no SS results in $partial"
}
source $partial
if {[llength $slow_results] != [llength $directions]} {
  give_up $tag "SS results hold [llength $slow_results] directions, not [llength $directions]"
}

set failures 0
set rows {}
foreach direction $directions slow $slow_results {
  lassign $direction launch capture
  lassign $slow endpoints setup setup_pin hold_slow hold_slow_pin
  lassign [worst_slack $launch $capture min] hold_fast unused hold_fast_pin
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
puts "$tag: SS from $slow_source; FF from [file tail $odb], $clocking, $parasitics parasitics; one corner a session; table in $file"

if {$failures} {
  puts "$tag: FAIL, $failures of 6 directions"
  exit 2
}
puts "$tag: PASS"
