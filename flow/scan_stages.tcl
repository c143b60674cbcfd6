# Scan chain stages, shared by the floorplan check and the scan shift check

# Stages that a net feeds: scan inputs of flops and the chain's output
# port, found through any buffers and inverters, with the inversions met.
proc scan_stages {net inversions} {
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
        lappend found {*}[scan_stages $output $inversions]
      }
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_stages $output [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}
