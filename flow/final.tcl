# Final report setup

# The platform gives M8 and M9 no resistance, so set them again from the
# extraction rules before the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename nets that share a name with an instance. A Verilog module holds
# one identifier per name, and the tree stage names the net behind each
# crossing delay buffer after the buffer itself, so the netlist of run r41
# could not be read. The rename is made here, before the final database and
# netlist are written, so that r41's tree and route stand as built.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet "${name}_net"] ne "NULL"} {
    error "final: net $name shares its name with an instance, and ${name}_net is taken"
  }
  $net rename "${name}_net"
  incr renamed
}
puts "final: $renamed nets renamed apart from instances of the same name"
