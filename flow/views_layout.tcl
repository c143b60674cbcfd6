# Block abstract and netlist

set repo [file normalize [file join [file dirname [info script]] ..]]
foreach name {VIEWS_ODB VIEWS_LEF VIEWS_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set tag "views layout"
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

source $repo/flow/views_names.tcl

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "$tag: wrote $::env(VIEWS_LEF)"

# leave out cells without signal pins (taps, fill, decaps)
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "$tag: wrote $::env(VIEWS_NETLIST) without [join $physical {, }]"
