# Scan chain table and netlist

set odb $::env(SCAN_ODB)
set out $::env(SCAN_OUT)
read_db $odb
set block [ord::get_db_block]

# write the netlist without cells that have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/dsctx.v
puts "scan-shift: netlist [file tail $odb] written to $out/dsctx.v"

# Stages that a net feeds: scan inputs of flops and the chain's output
# port, found through any buffers and inverters, with the inversions met.
proc stages {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[stages $output $inversions]
      }
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[stages $output [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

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
    set next [stages $net 0]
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
