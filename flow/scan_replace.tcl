# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ASAP7 has no working scan_replace, so each DFFHQN becomes the SDFH of the
# same drive and threshold here. Both have only QN, so the D side is
# unchanged and the chains invert from flop to flop. The reset synchronizer's
# DFFASRHQN flops have no scan twin and stay out of the chains.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master ${name}_scan]

  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # keep the register's name, which equivalence and the chains rely on
  odb::dbInst_destroy $inst
  $scan rename $name
  incr replaced
}

puts "scan: $replaced flops replaced by scan flops"
foreach entry $kept {
  puts "scan: left out $entry"
}
