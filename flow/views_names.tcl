# Sign-off names in the loaded block

# The sign-off export turns escaped slashes into plain ones once any name
# holds a plain slash, and its parasitics use those names. Do the same, so
# that its SPEF annotates every net and the netlist matches its own.
set names [concat [$block getInsts] [$block getNets]]
set plain 0
foreach object $names {
  if {[regexp {[^\\]/} [$object getName]]} {
    set plain 1
    break
  }
}
set renamed 0
if {$plain} {
  foreach object $names {
    if {[regsub -all {\\/} [$object getName] / name]} {
      $object rename $name
      incr renamed
    }
  }
}
puts "$tag: $renamed names with escaped slashes made plain"
