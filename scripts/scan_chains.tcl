# Scan chain table and netlist

set odb $::env(SCAN_ODB)
set out $::env(SCAN_OUT)
read_db $odb
set block [ord::get_db_block]

# write the netlist without cells that have no signal pins
source [file join [file dirname [info script]] physical_cells.tcl]
write_verilog -remove_cells [physical_masters] $out/dsctx.v
puts "scan-shift: netlist [file tail $odb] written to $out/dsctx.v"

source [file join [file dirname [info script]] .. flow scan_stages.tcl]

# walk each chain from its input port to its output port
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set table [open $out/chains.txt w]
set total 0
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set inversions 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open after $length flops"
      break
    }
    set next [scan_stages $net 0]
    if {[llength $next] != 1} {
      set problem "net [$net getName] feeds [llength $next] chain stages"
      break
    }
    lassign [lindex $next 0] kind object extra
    incr inversions $extra
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        set problem "ends at $object"
      }
      break
    }
    incr length
    incr inversions
    if {$length > $flops} {
      set problem "loops"
      break
    }
    set net [[$object findITerm QN] getNet]
  }
  if {$problem ne ""} {
    puts "scan-shift: chain $index is broken, $problem"
    set length 0
  }
  incr total $length
  puts $table "$index $length $inversions"
  puts "scan-shift: chain $index, $length flops, $inversions inversions from scan_in to scan_out"
}
puts $table "all $total $flops"
close $table
