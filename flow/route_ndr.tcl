# Before detailed routing: the clock nets' double spacing applies from M4 up (PRE_DETAIL_ROUTE_TCL)
#
# flow/cts_post.tcl gives every clock net a rule of double spacing on all layers. On M2 and M3 the clock
# nets only drop to the flops' clock pins, among dense cell pins, and there the rule held the router back:
# after its second iteration in the first whole sign-off run, 1,036 of the 1,119 M2 spacing markers and 831
# of the 1,968 M3 spacing markers involved a clock net (runs/second_signoff.rst). The tree itself runs on
# M4 and above (MIN_CLK_ROUTING_LAYER), where the rule stays.

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_double_spacing]
if {$rule eq "NULL"} {
  utl::error FLW 991 "no clock_double_spacing rule in the database"
}
foreach name {M1 M2 M3} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    utl::error FLW 992 "clock_double_spacing has no rule on $name"
  }
  set before [$layer_rule getSpacing]
  $layer_rule setSpacing [$layer getSpacing]
  puts "Clock rule on $name: spacing [expr {$before / 1000.0}] um -> [expr {[$layer getSpacing] / 1000.0}] um"
}
