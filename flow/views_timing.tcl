# Block timing views at one corner

set repo [file normalize [file join [file dirname [info script]] ..]]
foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_MODE VIEWS_SDC VIEWS_LIB_FILES VIEWS_PARASITICS VIEWS_LIBERTY
              VIEWS_EARLY_LIBERTY VIEWS_PORTS VIEWS_LOAD VIEWS_SCRATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set tag "views $mode $corner"

# Each view is written in a session with its own corner alone, because with
# both loaded the fast view takes the slow clock-to-output.
set libraries $::env(VIEWS_LIB_FILES)
set database $::env(VIEWS_ODB)
set parasitics $::env(VIEWS_PARASITICS)
set sdc $::env(VIEWS_SDC)
set scratch $::env(VIEWS_SCRATCH)
source $repo/flow/views_session.tcl
source $repo/flow/views_ports.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# write the abstract without loads
set start [clock seconds]
set abstract [file join $scratch dsctx_${mode}_${corner}_abstract.lib]
write_timing_model -library_name dsctx_${mode}_$corner -cell_name dsctx $abstract
puts "$tag: wrote $abstract in [expr {[clock seconds] - $start}] s"

# read the load index of each output's arcs
set in [open $abstract]
set text [read $in]
close $in
set indexes {}
set pin ""
set delay_table 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    set delay_table 1
  } elseif {$delay_table && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
    set loads [lmap value [split $values ,] { string trim $value }]
    if {[dict exists $indexes $pin] && [dict get $indexes $pin] ne $loads} {
      error "$tag: the arcs of $pin have different load indexes"
    }
    dict set indexes $pin $loads
    set delay_table 0
  }
}
set outputs [lmap port [get_ports -filter "direction == output" *] { get_full_name $port }]
set steps [lsort -unique [lmap loads [dict values $indexes] { llength $loads }]]
if {[llength $steps] != 1} {
  error "$tag: the outputs' load indexes differ in length ($steps)"
}

# Measure the flat block with its derates: the inputs at the constraints'
# output load, the outputs at each load of their index.
set start [clock seconds]
set rows {}
set roots [port_clocks rows]
set load $::env(VIEWS_LOAD)
set loads {}
foreach port $outputs {
  dict set loads $port $load
}
load_outputs $loads
lappend rows {*}[input_timing $roots]
for {set step 0} {$step < $steps} {incr step} {
  # An output without an arc in the abstract keeps the constraints' load.
  set loads {}
  foreach port $outputs {
    if {[dict exists $indexes $port]} {
      dict set loads $port [lindex [dict get $indexes $port] $step]
    } else {
      dict set loads $port $load
    }
  }
  puts "$tag: output loads, step [expr {$step + 1}] of $steps"
  load_outputs $loads
  lappend rows {*}[output_timing $roots $loads]
}
set out [open $::env(VIEWS_PORTS) w]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts "$tag: [llength $rows] port figures to $::env(VIEWS_PORTS) in [expr {[clock seconds] - $start}] s"

# figures by arc
set clock_ports {}
set figures {}
set bounded {}
foreach row $rows {
  if {[lindex $row 0] eq "clock"} {
    lassign $row - name port
    dict set clock_ports $name $port
    continue
  }
  lassign $row kind port clock edge value load transition
  switch $kind {
    bound {
      dict set bounded [list $port $clock] 1
    }
    setup - hold {
      dict set figures [list $kind $port $clock $edge] $value
    }
    default {
      set index [format %.5f $load]
      dict set figures [list $kind $port $clock $edge $index] $value
      dict set figures [list ${kind}_transition $port $clock $edge $index] $transition
    }
  }
}

# Rewrite the abstract's arcs from the flat block's figures, the latest
# clock-to-output for the late view and the earliest for the early one.
# Arcs of ports that the constraints bound by set_max_delay alone keep the
# abstract's figures. The timer adds an output pin's own capacitance (its
# wire inside the block) to the load of its arcs, while the flat block was
# measured at the index loads outside the pin, so the index moves up by it.
proc write_view {file library side} {
  global tag text figures bounded clock_ports
  set roots [dict create {*}[concat {*}[lmap {root port} $clock_ports { list $port $root }]]]
  set lines {}
  set used {}
  set kept 0
  set pin ""
  set arc {}
  set table ""
  foreach line [split $text \n] {
    regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> capacitance
    if {[regexp {^(\s*library\s*\()[^)]*(\).*)$} $line -> head tail]} {
      set line "$head$library$tail"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc {}
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set arc [dict create related "" type ""]
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
      set loads {}
    } elseif {[regexp {^(\s*index_1\(")([^"]+)("\).*)$} $line -> index_head values index_tail]} {
      set loads [lmap value [split $values ,] { string trim $value }]
      set index_line [llength $lines]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail] && [dict size $arc]} {
      set clock [expr {[dict exists $roots [dict get $arc related]] ? [dict get $roots [dict get $arc related]] : ""}]
      set kind ""
      switch [dict get $arc type],$table {
        setup_rising,rise_constraint { set kind setup; set edge rise }
        setup_rising,fall_constraint { set kind setup; set edge fall }
        hold_rising,rise_constraint { set kind hold; set edge rise }
        hold_rising,fall_constraint { set kind hold; set edge fall }
        rising_edge,cell_rise { set kind $side; set edge rise }
        rising_edge,cell_fall { set kind $side; set edge fall }
        rising_edge,rise_transition { set kind ${side}_transition; set edge rise }
        rising_edge,fall_transition { set kind ${side}_transition; set edge fall }
      }
      if {$kind eq "" || $clock eq "" || [dict exists $bounded [list $pin $clock]]} {
        incr kept
      } else {
        set keys [list [list $kind $pin $clock $edge]]
        if {[llength $loads]} {
          set keys [lmap load $loads { list $kind $pin $clock $edge [format %.5f $load] }]
        }
        set new {}
        foreach key $keys {
          if {![dict exists $figures $key]} {
            error "$tag: the flat block has no figure for $key"
          }
          lappend new [format %.5f [dict get $figures $key]]
          dict set used $key 1
        }
        set line "$head[join $new ,]$tail"
        if {[llength $loads]} {
          set moved [lmap load $loads { format %.5f [expr {$load + $capacitance}] }]
          lset lines $index_line "$index_head[join $moved {,  }]$index_tail"
        }
      }
    }
    lappend lines $line
  }

  # Every figure of this view must have found its arc.
  foreach key [dict keys $figures] {
    if {[lindex $key 0] in [list setup hold $side ${side}_transition] && ![dict exists $used $key]} {
      error "$tag: no arc in the abstract for $key"
    }
  }
  set out [open $file w]
  puts -nonewline $out [join $lines \n]
  close $out
  puts "$tag: wrote $file, [dict size $used] figures from the flat block, $kept tables as the abstract gave them"
}
write_view $::env(VIEWS_LIBERTY) dsctx_${mode}_$corner latest
write_view $::env(VIEWS_EARLY_LIBERTY) dsctx_${mode}_${corner}_early earliest
