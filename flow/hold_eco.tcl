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
unset_path_exceptions -hold -to [memory_input_pins]

set db [ord::get_db]

# Endpoints under the target plus 4 ps are repaired to the target plus a 2 ps guard for the pin
# capacitances of the new flavours. A swap stays only where every path through the cell keeps 60 ps of
# setup. Times in ps, as in the library.
set target 6.0
set select 4.0
set guard 2.0
set setup_floor 60.0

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

# The next slower flavour of a cell, or nothing
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set slower [string range $name 0 end-[string length $from]]$to
      if {[$::db findMaster $slower] ne "NULL"} {
        return $slower
      }
    }
  }
  return ""
}

# Endpoints near the target at the fast corner. A later search frees the path ends of an earlier one, so
# names and pins are copied out first.
set found {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr {$target + $select}]] {
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      lappend drivers $pin
    }
  }
  lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
                   [lreverse $drivers]]
}
puts "Hold ECO: [llength $found] endpoints under [expr {$target + $select}] ps at the fast corner"

# Swaps, nearest the endpoint first
set swaps {}
set left {}
foreach entry $found {
  lassign $entry name hold drivers
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports $name]
  }
  set now $hold
  foreach driver $drivers {
    if {$now >= $target + $guard} break
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set original [[$inst getMaster] getName]
    while {$now < $target + $guard} {
      set slower [slower_master [[$inst getMaster] getName]]
      if {$slower eq ""} break
      set previous [[$inst getMaster] getName]
      replace_cell [$driver instance] [lindex [get_lib_cells */$slower] 0]
      set setup [worst_slack_at -through $driver -path_delay max -corner slow]
      if {$setup ne "" && $setup < $setup_floor} {
        replace_cell [$driver instance] [lindex [get_lib_cells */$previous] 0]
        break
      }
      set now [worst_slack_at -to $pins -path_delay min -corner fast]
    }
    if {[[$inst getMaster] getName] ne $original} {
      lappend swaps [list [$inst getName] $original [[$inst getMaster] getName] $name]
    }
  }
  puts [format "Hold ECO: %-60s hold %+6.2f -> %+6.2f ps" $name $hold $now]
  if {$now < $target} {
    lappend left $name
  }
}

foreach swap $swaps {
  puts [format "Hold ECO: swap %-50s %s -> %s (for %s)" {*}$swap]
}
puts "Hold ECO: [llength $swaps] cells swapped for [llength $found] endpoints,\
  [llength $left] endpoints left under $target ps"
puts [format "Hold ECO: after, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

orfs_write_db $::env(RESULTS_DIR)/5_4_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_hold.sdc
check_no_min_delay $::env(RESULTS_DIR)/5_4_hold.sdc
