# Netlist from a database

read_db $::env(NETLIST_ODB)

# leave out cells that have no signal pins
source [file join [file dirname [info script]] physical_cells.tcl]
write_verilog -remove_cells [physical_masters] $::env(NETLIST_OUT)
puts "netlist [file tail $::env(NETLIST_ODB)] written to $::env(NETLIST_OUT)"
