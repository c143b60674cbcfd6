# Timing view against the flat block

set repo [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set tag "compare-views"
foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_MODE VIEWS_SDC VIEWS_LIB_FILES VIEWS_PARASITICS VIEWS_SCRATCH
              VIEWS_LIBERTY VIEWS_EARLY_LIBERTY VIEWS_NETLIST COMPARE_DIR COMPARE_TOLERANCE COMPARE_LOAD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$tag: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set side [expr {[info exists ::env(COMPARE_SIDE)] ? $::env(COMPARE_SIDE) : ""}]
set flat_table [file join $::env(COMPARE_DIR) flat_${mode}_$corner.tsv]
set model_table [file join $::env(COMPARE_DIR) model_${mode}_$corner.tsv]

source $repo/flow/views_ports.tcl

# Port timing of the loaded design at the comparison's output load, a row
# for each kind, port, root clock and edge.
proc measure {table} {
  set rows {}
  set roots [port_clocks rows]
  set loads {}
  foreach port [get_ports -quiet -filter "direction == output" *] {
    dict set loads [get_full_name $port] $::env(COMPARE_LOAD)
  }
  load_outputs $loads
  lappend rows {*}[input_timing $roots]
  lappend rows {*}[output_timing $roots $loads]
  set out [open $table w]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
}

# flat side
if {$side eq "flat"} {
  set libraries $::env(VIEWS_LIB_FILES)
  set database $::env(VIEWS_ODB)
  set parasitics $::env(VIEWS_PARASITICS)
  set sdc $::env(VIEWS_SDC)
  set scratch $::env(VIEWS_SCRATCH)
  set tag "$tag flat $mode $corner"
  source $repo/flow/views_session.tcl
  # keep the constraints' derates, which the views carry
  measure $flat_table
  exit 0
}

# model side
if {$side eq "model"} {
  set tag "$tag model $mode $corner"

  # wrap the abstract in a top with the block's own ports
  set declarations {}
  set connections {}
  set netlist [open $::env(VIEWS_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [file join $::env(COMPARE_DIR) views_top_${mode}_$corner.v]
  set out [open $wrapper w]
  puts $out "module views_top ([join [lmap connection $connections { regsub {^\.(\S+)\(.*} $connection {\1} }] {, }]);"
  puts $out [join $declarations \n]
  puts $out "  dsctx u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out

  # read the views as a top does, the early one for min timing
  read_liberty $::env(VIEWS_LIBERTY)
  read_liberty -min $::env(VIEWS_EARLY_LIBERTY)
  read_verilog $wrapper
  link_design views_top
  puts "$tag: [file normalize $::env(VIEWS_LIBERTY)] and, for min timing, [file normalize $::env(VIEWS_EARLY_LIBERTY)]"
  puts "$tag: in a top with the block's [llength $connections] ports and buses"

  # Derate the top by 5% with the block exempt, as the integration notes
  # tell you to, so that a view read with the top's derate on it fails.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */dsctx]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */dsctx]

  # the flat side's root clocks
  set table [open $flat_table]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] kind name port period rise
    if {$kind eq "clock"} {
      create_clock -name $name -period $period -waveform [list $rise [expr {$rise + $period / 2}]] [get_ports $port]
    }
  }
  close $table
  set_propagated_clock [all_clocks]
  measure $model_table
  exit 0
}

# driver: both sides, then the verdict
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_LIBERTY) $::env(VIEWS_EARLY_LIBERTY) $::env(VIEWS_NETLIST) $::env(VIEWS_SDC)] {
  if {![file exists $file]} {
    puts "$tag: FAIL $mode $corner, no $file; run make views first"
    exit 1
  }
}
file mkdir $::env(COMPARE_DIR)
file delete -force $flat_table $model_table
set threads [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 2}]
# The view is read by the plain timer, which needs no technology.
foreach {side program} {flat openroad model sta} {
  puts "$tag: $mode $corner, $side side"
  set start [clock seconds]
  if {[catch {exec timeout 3600 env COMPARE_SIDE=$side $program -no_init -no_splash -threads $threads -exit $script \
                 >@ stdout 2>@ stderr}]} {
    puts "$tag: FAIL $mode $corner, the $side session stopped or ran past an hour"
    exit 1
  }
  puts "$tag: $side side took [expr {[clock seconds] - $start}] s"
}

proc read_table {file} {
  set figures {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "clock"} {
      continue
    }
    dict set figures [lrange $fields 0 3] [lindex $fields 4]
    # the transition at the port after each clock-to-output
    if {[llength $fields] == 7} {
      dict set figures [lreplace [lrange $fields 0 3] 0 0 "[lindex $fields 0]_transition"] [lindex $fields 6]
    }
  }
  close $in
  return $figures
}
set flat [read_table $flat_table]
set model [read_table $model_table]
if {![dict size $flat]} {
  puts "$tag: FAIL $mode $corner, the flat side found no port timing"
  exit 1
}

# compare
set tolerance $::env(COMPARE_TOLERANCE)
set failures {}
set worst {}
# Ports that the constraints bound by set_max_delay alone keep no clocked
# timing in the flat block, while the view turns the bound into an arc.
set bounded {}
set notes {}
foreach key [dict keys $flat] {
  lassign $key kind port clock
  if {$kind eq "bound"} {
    dict set bounded [list $port $clock] 1
    set flat [dict remove $flat $key]
  }
}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key kind port clock edge
  set name "$kind $port $clock $edge"
  if {![dict exists $flat $key] && [dict exists $bounded [list $port $clock]]} {
    lappend notes "$name: view [dict get $model $key] ps, where the flat block has a set_max_delay bound"
    continue
  }
  if {![dict exists $model $key]} {
    lappend failures [list $kind 1e9 "$name: flat [dict get $flat $key] ps, none in the view"]
    continue
  }
  if {![dict exists $flat $key]} {
    lappend failures [list $kind 1e9 "$name: view [dict get $model $key] ps, none in the flat block"]
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $port $clock $edge]
  }
  if {abs($difference) > $tolerance} {
    lappend failures [list $kind [expr {abs($difference)}] [format "%s: view %.2f ps, flat %.2f ps, %+.2f ps" \
                        $name [dict get $model $key] [dict get $flat $key] $difference]]
  }
}

# report
set kinds {setup hold latest earliest latest_transition earliest_transition}
foreach kind $kinds {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] difference port clock edge
    puts [format "%s: %-5s %-2s %-19s worst difference %+7.2f ps at %s (%s, %s)" $tag $mode $corner $kind $difference $port $clock $edge]
  }
}
foreach note $notes {
  puts "$tag: note: $note"
}
# the largest ten of each kind
foreach kind $kinds {
  set found [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 $failures $kind]]
  foreach failure [lrange $found 0 9] {
    puts "$tag: [lindex $failure 2]"
  }
  if {[llength $found] > 10} {
    puts "$tag: and [expr {[llength $found] - 10}] more $kind figures"
  }
}
set count [dict size $flat]
if {[llength $failures]} {
  puts "$tag: FAIL $mode $corner, [llength $failures] of $count port figures differ by more than $tolerance ps or are missing"
  exit 1
}
puts "$tag: PASS $mode $corner, $count port figures within $tolerance ps"
