# Spare cells' supply pins and tie nets, set right before the final netlist (sourced by the hold stage, and by
# the change order's edit on an earlier database)
#
# flow/spares.tcl adds the pool after the flow has tied every cell's supply pins, so the spares' VDD and VSS
# pins are tied here. global_connect skips dont_touch cells, so the spares lose the mark for it and get it back.
# flow/spares.tcl also gives each tie cell and its net one name, which the database allows but a Verilog
# netlist does not (a wire and a cell of one name), so the final netlist would not read back: those nets are
# renamed.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match spare_*_tie_* $name] && [[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 997 "$unconnected supply pins of spare cells are on no net after global_connect"
}
puts "Spare tie nets renamed: $renamed; every spare's supply pins are tied"
