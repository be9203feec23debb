# Setup guard on the paths that the change order's metal-only revision lengthens (doc/plan.rst, Spare cells)
# The revision puts one gate ahead of the spine write registers' LLR bits, of ring_out_data[4] and of the
# peeling engine's loads of win_prior. The trial on release 1.1's base gave those gates up to 51 ps at SS, so
# the base keeps 65 ps there; the hold stage fails if it leaves less.
set spare_guard 65.0
set guarded [list \
  "spine write registers" [list -to [get_pins {u_array.u_xbar_wr.entry_q*/D}]] \
  "ring read data" [list -to [get_pins {u_ring.ring_out_data*/D}]] \
  "window prior" [list -from [get_cells {u_ctrl.win_prior*}]]]
set short {}
foreach {name selection} $guarded {
  set path [lindex [find_timing_paths -path_delay max {*}$selection] 0]
  if {$path eq ""} {
    utl::error FLW 995 "no timed path for the spare guard on the $name"
  }
  set slack [get_property $path slack]
  puts [format "Spare guard: %s, setup %.1f ps (guard %.1f ps)" $name $slack $spare_guard]
  if {$slack < $spare_guard} {
    lappend short $name
  }
}
if {[llength $short]} {
  utl::error FLW 996 "the base keeps less than the spare guard of $spare_guard ps on: [join $short {, }]"
}
