# Setup repair of the change-order revision by threshold-voltage swaps, judged with extracted parasitics
#
# Run through the flow's 'run' target in the eco variant; reads 5_4_eco.odb (the routed ECO that
# eco/apply_change.tcl wrote) with its extraction 5_eco.spef, and writes 5_5_setup.odb. The new write-data
# logic beside the banks left the revision at -32.6 ps of setup once routed. The cells of each long path
# move to a faster threshold voltage (RVT to LVT to SLVT); the kit draws the flavours alike but for the
# implant layers, so no cell moves, no wire changes and the parasitics stay valid.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

# Port budgets from the built tree, as in flow/cts_post.tcl
set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
read_spef -corner slow $::env(RESULTS_DIR)/5_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco.spef
puts [format "Setup ECO: before, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Endpoints under the target get swaps until they reach it; a swap stays only where every path through the
# cell keeps the hold floor at FF. Times in ps, as in the library.
set target 10.0
set hold_floor 10.0

proc worst_slack_at {args} {
  set ends [find_timing_paths {*}$args -endpoint_path_count 1 -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# The next faster flavour of a cell, or nothing
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[$::db findMaster $faster] ne "NULL"} {
        return $faster
      }
    }
  }
  return ""
}

# Rounds, since a swap for one endpoint can leave another one short. Names and pins are copied out of each
# search before the next one frees its path ends.
set swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $target] {
    set drivers {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        lappend drivers $pin
      }
    }
    lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $drivers]
  }
  puts "Setup ECO: round $round, [llength $found] endpoints under $target ps at the slow corner"
  if {![llength $found]} break
  set changed 0
  foreach entry $found {
    lassign $entry name setup drivers
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports $name]
    }
    set now [worst_slack_at -to $pins -path_delay max -corner slow]
    foreach driver $drivers {
      if {$now >= $target} break
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set previous [[$inst getMaster] getName]
      set faster [faster_master $previous]
      if {$faster eq ""} continue
      replace_cell [$driver instance] [lindex [get_lib_cells */$faster] 0]
      set hold [worst_slack_at -through $driver -path_delay min -corner fast]
      if {$hold ne "" && $hold < $hold_floor} {
        replace_cell [$driver instance] [lindex [get_lib_cells */$previous] 0]
        continue
      }
      lappend swaps [list [$inst getName] $previous $faster $name]
      incr changed
      set now [worst_slack_at -to $pins -path_delay max -corner slow]
    }
    if {$round == 1} {
      puts [format "Setup ECO: %-60s setup %+7.2f -> %+7.2f ps" $name $setup $now]
    }
  }
  if {!$changed} break
}

foreach swap $swaps {
  puts [format "Setup ECO: swap %-50s %s -> %s (for %s)" {*}$swap]
}
puts "Setup ECO: [llength $swaps] swaps"
puts [format "Setup ECO: after, setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

orfs_write_db $::env(RESULTS_DIR)/5_5_setup.odb
