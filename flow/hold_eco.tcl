# Hold repair on the routed database by threshold-voltage swaps, judged with extracted parasitics
#
# Run through the flow's 'run' target from 5_3_fillcell.odb; writes 5_4_hold.odb, which replaces
# 5_route.odb for the finish steps. Repair after global routing judges hold with estimated parasitics and a
# 10 ps margin, and the extracted layout keeps less: the estimate puts about 20 ps more delay on clock and
# data paths than extraction, which cancels on register paths but costs port paths and some SRAM inputs up
# to 16 ps (runs/restitch_signoff.rst). Here the cells of each short path move to a slower threshold
# voltage (SLVT to LVT to RVT). The kit draws the three flavours of a cell alike but for the implant
# layers, so no cell moves and no wire changes. Delay cells with incremental routing left 36 router
# markers that the router could not clear (runs/hold_eco.rst).
#
# The extraction runs in a session of its own (flow/extract_spef.tcl); swaps change no wire, so the
# parasitics read here stay valid to the end.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# Port budgets from the built tree, as in flow/cts_post.tcl
set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]

# The hold margin at memory inputs that flow/cts_post.tcl put into the flow's constraints served the repairs
# before routing; the goal here is the plain hold requirement, as sign-off judges it.
source [file join [file dirname [info script]] memory_inputs.tcl]
source [file join [file dirname [info script]] check_sdc.tcl]
source [file join [file dirname [info script]] spare_nets.tcl]
unset_path_exceptions -hold -to [memory_input_pins]

set db [ord::get_db]

# Endpoints within 4 ps of their guard over the target at FF, or over 0 ps at SS, are repaired to the target plus
# the guard at FF and to the guard at SS. The guard of 2 ps is for the pin capacitances of the new flavours. A swap on the data
# path stays only where every path through the cell keeps 60 ps of setup. Times in ps, as in the library.
set target 6.0
set select 4.0
set guard 2.0
set setup_floor 60.0
# Paths from input ports keep 6 ps of guard: in run H the sign-off command read ring_in_data[27] to
# u_ring.in_data[27] 4.2 ps under this script's figure (5.59 against 9.79 ps at FF; runs/power_recovery.rst).
set port_guard 6.0

# Extracted parasitics, from a session of its own, read for each corner
set spef $::env(RESULTS_DIR)/5_4_hold.spef
exec env EXTRACT_ODB=5_3_fillcell.odb EXTRACT_SDC=5_route.sdc EXTRACT_SPEF=$spef \
  $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] extract_spef.tcl] >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef
puts [format "Hold ECO: before, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

proc worst_slack_at {args} {
  set ends [find_timing_paths {*}$args -endpoint_path_count 1 -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# How far an endpoint stands above what it must keep: hold at FF less the target, or hold at SS, the smaller
proc hold_margin {pins} {
  set fast [worst_slack_at -to $pins -path_delay min -corner fast]
  set slow [worst_slack_at -to $pins -path_delay min -corner slow]
  if {$fast eq "" || $slow eq ""} {
    utl::error FLW 974 "no hold path to [get_full_name [lindex $pins 0]]"
  }
  return [expr {min($fast - $::target, $slow)}]
}

# Endpoints that stand under the guard, by name
proc short_endpoints {} {
  set names {}
  foreach {corner limit} [list fast [expr {$::target + $::guard}] slow $::guard] {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $limit] {
      lappend names [get_full_name [get_property $path_end endpoint]]
    }
  }
  return [lsort -unique $names]
}

# The next slower or faster flavour of a cell, or nothing
proc other_master {name direction} {
  if {$direction eq "slower"} {
    set pairs {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  } else {
    set pairs {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  }
  foreach {from to} $pairs {
    if {[string match *$from $name]} {
      set other [string range $name 0 end-[string length $from]]$to
      if {[$::db findMaster $other] ne "NULL"} {
        return $other
      }
    }
  }
  return ""
}

# The clock buffers between a register's clock pin and the nearest clock gate above it, nearest the register
# first, as timing instances; nothing if no gate is met within four buffers, since a buffer above that may
# serve the whole tree
proc gated_branch_buffers {register} {
  set buffers {}
  set pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
  if {![llength $pin]} {
    return {}
  }
  for {set level 0} {$level < 5} {incr level} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return {}
    }
    set driver [[lindex $drivers 0] instance]
    set master [get_property $driver ref_name]
    if {[string match ICG* $master]} {
      return $buffers
    }
    if {![string match BUF* $master]} {
      return {}
    }
    lappend buffers $driver
    set pin [get_pins -of_objects $driver -filter "name == A"]
  }
  return {}
}

# Endpoints near the target. A later search frees the path ends of an earlier one, so names and pins are
# copied out first.
set found {}
foreach {corner limit} [list fast [expr {$target + $port_guard + $select}] slow [expr {$port_guard + $select}]] {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[lsearch -exact -index 0 $found $name] >= 0} continue
    set drivers {}
    set points [get_property $path_end points]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        lappend drivers $pin
      }
    }
    set endpoint_guard [expr {[[get_property [lindex $points 0] pin] is_top_level_port] ? $port_guard : $guard}]
    lappend found [list $name [lreverse $drivers] $endpoint_guard]
  }
}
set candidates_found [llength $found]
set found [lmap entry $found {
  lassign $entry name drivers endpoint_guard
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports $name]
  }
  if {[hold_margin $pins] >= $endpoint_guard + $select} continue
  set entry
}]
puts "Hold ECO: [llength $found] of $candidates_found endpoints within $select ps of their guard ($guard ps,\
  $port_guard ps on paths from input ports) over the target at FF or over 0 ps at SS"

# Swaps, nearest the endpoint first: the data path's cells to slower flavours. Where those are spent, the
# endpoint's own register to a slower flavour and then the clock buffers below its clock gate to faster ones,
# each kept only if setup does not fall and no other endpoint falls under the guard.
set swaps {}
set left {}
foreach entry $found {
  lassign $entry name drivers endpoint_guard
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports $name]
  }
  set before [hold_margin $pins]
  set now $before
  foreach driver $drivers {
    if {$now >= $endpoint_guard} break
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set original [[$inst getMaster] getName]
    while {$now < $endpoint_guard} {
      set slower [other_master [[$inst getMaster] getName] slower]
      if {$slower eq ""} break
      set previous [[$inst getMaster] getName]
      replace_cell [$driver instance] [lindex [get_lib_cells */$slower] 0]
      set setup [worst_slack_at -through $driver -path_delay max -corner slow]
      if {$setup ne "" && $setup < $setup_floor} {
        replace_cell [$driver instance] [lindex [get_lib_cells */$previous] 0]
        break
      }
      set now [hold_margin $pins]
    }
    if {[[$inst getMaster] getName] ne $original} {
      lappend swaps [list [$inst getName] $original [[$inst getMaster] getName] $name]
    }
  }
  if {$now < $endpoint_guard && [llength [get_pins -quiet $name]]} {
    set register [[lindex $pins 0] instance]
    set candidates [list [list $register slower]]
    foreach buffer [gated_branch_buffers $register] {
      lappend candidates [list $buffer faster]
    }
    set short [short_endpoints]
    set setup_before [sta::worst_slack -max]
    foreach candidate $candidates {
      if {$now >= $endpoint_guard} break
      lassign $candidate inst direction
      set original [get_property $inst ref_name]
      set other [other_master $original $direction]
      if {$other eq ""} continue
      replace_cell $inst [lindex [get_lib_cells */$other] 0]
      set margin [hold_margin $pins]
      set new_short {}
      foreach short_name [short_endpoints] {
        if {$short_name ne $name && [lsearch -exact $short $short_name] < 0} {
          lappend new_short $short_name
        }
      }
      if {$margin <= $now || [sta::worst_slack -max] < $setup_before || [llength $new_short]} {
        replace_cell $inst [lindex [get_lib_cells */$original] 0]
        continue
      }
      set now $margin
      lappend swaps [list [get_full_name $inst] $original $other $name]
    }
  }
  puts [format "Hold ECO: %-60s margin %+6.2f -> %+6.2f ps" $name $before $now]
  if {$now < 0} {
    lappend left $name
  }
}

foreach swap $swaps {
  puts [format "Hold ECO: swap %-50s %s -> %s (for %s)" {*}$swap]
}
puts "Hold ECO: [llength $swaps] cells swapped for [llength $found] endpoints,\
  [llength $left] endpoints left under $target ps at FF or 0 ps at SS"
puts [format "Hold ECO: after, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Setup guard for the change order's spares
source [file join [file dirname [info script]] spare_guard.tcl]

orfs_write_db $::env(RESULTS_DIR)/5_4_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_hold.sdc
check_no_min_delay $::env(RESULTS_DIR)/5_4_hold.sdc
