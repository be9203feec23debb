# Spare tie nets renamed apart from their tie cells
# flow/spares.tcl gives each tie cell and its net one name, which the database allows but a Verilog netlist
# does not (a wire and a cell of one name), so the final netlist would not read back. Sourced by the hold stage,
# the last of our steps before the netlist is written.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match spare_*_tie_* $name] && [[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Spare tie nets renamed: $renamed"
