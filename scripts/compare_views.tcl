# Timing view against the flat block

set repo [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set tag "compare-views"
foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_MODE VIEWS_SDC VIEWS_LIB_FILES VIEWS_PARASITICS VIEWS_SCRATCH
              VIEWS_LIBERTY VIEWS_NETLIST COMPARE_DIR COMPARE_TOLERANCE COMPARE_LOAD} {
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

# Port timing of the loaded design in ps, a row for each port, clock and
# kind: setup and hold at the inputs, latest and earliest clock-to-output
# at the outputs. Each root clock times every port in turn from its rising
# edge, against its own registers and those of clocks generated from it.
# The abstract carries no derate, so none is applied here either. The
# constraints must hold no port delays.
proc measure {table} {
  global tag
  set out [open $table w]
  set ps 1e12

  # root clocks and the clocks generated from them
  set roots {}
  foreach clock [all_clocks] {
    if {[$clock is_generated] || [$clock is_virtual]} {
      continue
    }
    set port [lindex [$clock sources] 0]
    if {$port eq "" || ![$port is_top_level_port]} {
      continue
    }
    dict set roots [get_name $clock] [list $clock]
    puts $out [join [list clock [get_name $clock] [get_full_name $port] \
                       [expr {[$clock period] * $ps}] [expr {[$clock time rise] * $ps}]] \t]
  }
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      continue
    }
    set root ""
    foreach pin [get_fanin -to [$clock sources] -startpoints_only -flat] {
      foreach name [dict keys $roots] {
        if {[$pin is_top_level_port] && [get_full_name $pin] eq [get_full_name [lindex [[sta::find_clock $name] sources] 0]]} {
          set root $name
        }
      }
    }
    if {$root eq ""} {
      puts "$tag: FAIL no root clock for [get_name $clock]"
      exit 1
    }
    dict lappend roots $root $clock
    puts "$tag: [get_name $clock] counts as $root"
  }

  unset_timing_derate
  set_load $::env(COMPARE_LOAD) [all_outputs]
  if {[info commands read_parasitics] ne ""} {
    read_parasitics
  }
  set clock_ports [lmap clock [dict keys $roots] { get_full_name [lindex [[sta::find_clock $clock] sources] 0] }]
  set inputs [lmap port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input" || [get_full_name $port] in $clock_ports} continue
    set port
  }]
  set outputs [get_ports -quiet -filter "direction == output" *]

  dict for {root family} $roots {
    set launch [expr {[[sta::find_clock $root] time rise] * $ps}]
    set_input_delay 0 -clock $root $inputs
    set_output_delay 0 -clock $root $outputs
    set rows 0

    # setup and hold at the inputs
    foreach port $inputs {
      set worst {}
      foreach end [find_timing_paths -from $port -to $family -path_delay min_max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          dict set worst bound 0
          continue
        }
        if {!([$end is_check] || [$end is_gated_clock])} {
          continue
        }
        # Count from the clock's arrival at the register and its check, since
        # the path keeps no record of the capture cycle.
        set data [expr {[$end data_arrival_time] * $ps - $launch}]
        set clock [expr {[$end target_clk_delay] * $ps}]
        set check [expr {[$end margin] * $ps}]
        if {[$end min_max] eq "max"} {
          set kind setup
          set value [expr {$data - $clock + $check}]
        } else {
          set kind hold
          set value [expr {$clock + $check - $data}]
        }
        if {![dict exists $worst $kind] || $value > [dict get $worst $kind]} {
          dict set worst $kind $value
        }
      }
      dict for {kind value} $worst {
        if {$kind eq "bound"} {
          set value 0
        }
        puts $out [join [list $kind [get_full_name $port] $root [format %.2f $value]] \t]
        incr rows
      }
    }

    # clock-to-output
    foreach port $outputs {
      foreach end [find_timing_paths -from $family -to $port -path_delay min_max \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          puts $out [join [list bound [get_full_name $port] $root 0] \t]
          continue
        }
        if {![$end is_output_delay]} {
          continue
        }
        set kind [expr {[$end min_max] eq "max" ? "latest" : "earliest"}]
        set value [expr {[$end data_arrival_time] * $ps - $launch}]
        puts $out [join [list $kind [get_full_name $port] $root [format %.2f $value]] \t]
        incr rows
      }
    }
    unset_input_delay -clock $root $inputs
    unset_output_delay -clock $root $outputs
    puts "$tag: $root, $rows port figures"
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

  read_liberty $::env(VIEWS_LIBERTY)
  read_verilog $wrapper
  link_design views_top
  puts "$tag: [file normalize $::env(VIEWS_LIBERTY)] in a top with the block's [llength $connections] ports and buses"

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
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_LIBERTY) $::env(VIEWS_NETLIST) $::env(VIEWS_SDC)] {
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
    if {[lindex $fields 0] ne "clock"} {
      dict set figures [lrange $fields 0 2] [lindex $fields 3]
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
  lassign $key kind port clock
  if {![dict exists $flat $key] && [dict exists $bounded [list $port $clock]]} {
    lappend notes "$kind $port $clock: view [dict get $model $key] ps, where the flat block has a set_max_delay bound"
    continue
  }
  if {![dict exists $model $key]} {
    lappend failures [list $kind 1e9 "$kind $port $clock: flat [dict get $flat $key] ps, none in the view"]
    continue
  }
  if {![dict exists $flat $key]} {
    lappend failures [list $kind 1e9 "$kind $port $clock: view [dict get $model $key] ps, none in the flat block"]
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $port $clock]
  }
  if {abs($difference) > $tolerance} {
    lappend failures [list $kind [expr {abs($difference)}] [format "%s %s %s: view %.2f ps, flat %.2f ps, %+.2f ps" \
                        $kind $port $clock [dict get $model $key] [dict get $flat $key] $difference]]
  }
}

# report
foreach kind {setup hold latest earliest} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] difference port clock
    puts [format "%s: %-5s %-2s %-8s worst difference %+7.2f ps at %s (%s)" $tag $mode $corner $kind $difference $port $clock]
  }
}
foreach note $notes {
  puts "$tag: note: $note"
}
# the largest ten of each kind
foreach kind {setup hold latest earliest} {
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
