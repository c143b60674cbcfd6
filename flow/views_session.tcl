# Block session at one corner for the views

# Expects libraries, database, parasitics, sdc, scratch and tag to be set
# by the caller.
suppress_message STA 1212

# The kit's ICG view passes no rising edge once SE or ENA is held at 1,
# because the condition of a falling-only arc disables the default arc.
# Every register behind a gate would be untimed in shift, so the sessions
# read a copy of the register libraries without that condition.
proc mended {file} {
  global scratch tag
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    error "$tag: no clock gate arc to mend in $file"
  }
  file mkdir $scratch
  set copy [file join $scratch [file tail $file]]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  puts "$tag: [file tail $file], $count clock gate arcs mended"
  return $copy
}

# read one corner only
foreach file $libraries {
  read_liberty [mended $file]
}
read_db $database
puts "$tag: read [file normalize $database]"
set block [ord::get_db_block]
if {[[ord::get_db] hasHierarchy]} {
  error "$tag: $database holds a hierarchy, and the views expect a flat block"
}

source $repo/flow/views_names.tcl
source $repo/flow/setup.tcl

# Read parasitics, or estimate them in test mode. A load set after the
# timer has reduced the nets is missed until they are read again.
proc read_parasitics {} {
  global tag parasitics block
  if {$parasitics eq "placement-estimate"} {
    puts "$tag: TEST MODE, parasitics estimated from placement"
    estimate_parasitics -placement
    return
  }
  if {![file exists $parasitics]} {
    error "$tag: no SPEF $parasitics"
  }
  puts "$tag: reading $parasitics"
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /

  # Check that every net with a load is annotated. Drivers without a load
  # (clock tree dummy loads, unused inputs) have no wires to extract.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "$tag: cannot read the annotation report"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
  set missing {}
  foreach net [$block getNets] {
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin $pins {
      if {[dict exists $unannotated [string map {\\ {}} [$pin getName]]]} {
        lappend missing [$net getName]
        break
      }
    }
  }
  if {[llength $missing]} {
    error "$tag: [llength $missing] loaded nets have no parasitics in $parasitics, such as [lrange $missing 0 4]"
  }
  puts "$tag: every loaded net annotated"
}
read_parasitics

# read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "$tag: constraints from $sdc"
