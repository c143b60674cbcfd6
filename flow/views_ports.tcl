# Port timing of the loaded design

# The port timing procs below count in ps from the rising edge of a root
# clock at its port, with zero external delay, and keep the derates that
# the constraints set. The constraints must hold no port delays.
set ps 1e12

# Root clocks on ports, each with the clocks generated from it, as a dict of
# families. Each root also gets a row: clock, name, port, period, rise.
proc port_clocks {rows_name} {
  global tag ps
  upvar 1 $rows_name rows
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
    lappend rows [list clock [get_name $clock] [get_full_name $port] \
                    [expr {[$clock period] * $ps}] [expr {[$clock time rise] * $ps}]]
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
      error "$tag: no root clock for [get_name $clock]"
    }
    dict lappend roots $root $clock
    puts "$tag: [get_name $clock] counts as $root"
  }
  return $roots
}

# Setup and hold needed at each input for each data edge, as rows of kind,
# port, root clock, edge and value. A port that the constraints bound by
# set_max_delay alone gets a bound row instead.
proc input_timing {roots} {
  global tag ps
  set clock_ports [lmap clock [dict keys $roots] { get_full_name [lindex [[sta::find_clock $clock] sources] 0] }]
  set inputs [lmap port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input" || [get_full_name $port] in $clock_ports} continue
    set port
  }]
  set rows {}
  dict for {root family} $roots {
    set launch [expr {[[sta::find_clock $root] time rise] * $ps}]
    set_input_delay 0 -clock $root $inputs
    set count [llength $rows]
    foreach port $inputs {
      set worst {}
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -to $family -path_delay min_max \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          if {[$end is_path_delay]} {
            dict set worst {bound -} 0
            continue
          }
          if {!([$end is_check] || [$end is_gated_clock])} {
            continue
          }
          # Count from the clock's arrival at the register and its check,
          # since the path keeps no record of the capture cycle.
          set data [expr {[$end data_arrival_time] * $ps - $launch}]
          set clock [expr {[$end target_clk_delay] * $ps}]
          set check [expr {[$end margin] * $ps}]
          if {[$end min_max] eq "max"} {
            set key [list setup $edge]
            set value [expr {$data - $clock + $check}]
          } else {
            set key [list hold $edge]
            set value [expr {$clock + $check - $data}]
          }
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
      }
      dict for {key value} $worst {
        lassign $key kind edge
        lappend rows [list $kind [get_full_name $port] $root $edge [format %.2f $value]]
      }
    }
    unset_input_delay -clock $root $inputs
    puts "$tag: $root, [expr {[llength $rows] - $count}] input figures"
  }
  return $rows
}

# Latest and earliest clock-to-output of each output for each edge at the
# port, as rows of kind, port, root clock, edge, value, load and the
# transition at the port. The loads dict gives each output's load as the
# caller set it.
proc output_timing {roots loads} {
  global tag ps
  set outputs [get_ports -quiet -filter "direction == output" *]
  set rows {}
  dict for {root family} $roots {
    set launch [expr {[[sta::find_clock $root] time rise] * $ps}]
    set_output_delay 0 -clock $root $outputs
    set count [llength $rows]
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from $family -${edge}_to $port -path_delay min_max \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_path_delay]} {
            lappend rows [list bound $name $root - 0]
            continue
          }
          if {![$end is_output_delay]} {
            continue
          }
          set side [$end min_max]
          set kind [expr {$side eq "max" ? "latest" : "earliest"}]
          set value [expr {[$end data_arrival_time] * $ps - $launch}]
          set transition [get_property $port slew_${side}_$edge]
          lappend rows [list $kind $name $root $edge [format %.2f $value] [dict get $loads $name] [format %.2f $transition]]
        }
      }
    }
    unset_output_delay -clock $root $outputs
    puts "$tag: $root, [expr {[llength $rows] - $count}] output figures"
  }
  return [lsort -unique $rows]
}

# Set a load on each output and time it again. With parasitics read, the
# timer keeps its reduced nets until they are read again, and a load set
# after them is missed.
proc load_outputs {loads} {
  foreach port [get_ports -quiet -filter "direction == output" *] {
    set_load [dict get $loads [get_full_name $port]] $port
  }
  if {[info commands read_parasitics] ne ""} {
    read_parasitics
  }
}
