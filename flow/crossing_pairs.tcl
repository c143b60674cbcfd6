# Flop pairs across the core-derived clocks

# Return {launch capture start_pin end_pin} for every flop pair that
# exchanges data between two of the clocks, and the count of endpoints left
# out. clock_of maps each register clock pin to its one clock. Scan inputs
# carry no data in mode func, and clock gate enables and SRAM pins are not
# flops, so their endpoints are left out.
proc crossing_pairs {clocks clock_of} {
  set pairs {}
  set skipped 0
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                  -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set data [get_property $end endpoint]
        set cell [get_cells -of_objects $data]
        if {[get_property $data lib_pin_name] eq "SI" || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
          incr skipped
          continue
        }
        set clock_pin [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
        foreach start [get_fanin -to $data -startpoints_only -flat] {
          set start_name [get_full_name $start]
          if {[dict exists $clock_of $start_name] && [dict get $clock_of $start_name] eq $launch} {
            lappend pairs [list $launch $capture $start_name $clock_pin]
          }
        }
      }
    }
  }
  return [list $pairs $skipped]
}
