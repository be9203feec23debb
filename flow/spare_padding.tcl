# Two sites of padding beside every spare cell, set again before each detailed placement since the placer
# keeps padding only for its session. With one site, the change orders' router found no access point on a
# neighbour's pin (DRT-1231).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dpl::set_padding_inst $inst 2 2
  }
}
