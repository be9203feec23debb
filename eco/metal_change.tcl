# Change order as a metal-only revision of the routed base, run through the flow's 'run' target
#
# The revision's logic is wired from the base's spare cells (flow/spares.tcl), so only connections and
# wires change: every instance keeps its name, master, place and orientation, and fill stays. The edit is
# written against the base netlist by query, from registers and nets that synthesis names. doc/eco.rst
# gives the gate-level edit and the revision RTL that it implements.
#
# With ECO_NEW_CELLS = 1 it is the all-layer fallback instead: each gate or flop that the edit would take from
# the pool is a new cell of the same kind in the spare's place (eco_ in place of spare_), legalized beside the
# locked base, the new flops join the clock leaf and scan chain of their spare pair, and fill is placed again.
#
# ECO_BASE_VARIANT names the base's results folder beside this variant's, and ECO_BASE_STAGE the database
# there (6_final unless set). With ECO_TRIAL = 1 the base has no pool (release 1.1): the pool is created and
# legalized first, as the base flow would place it, and the run stops after global routing with the timing of
# every changed pin. ECO_TRIAL = 2 does the same on a base that has its pool.

source $::env(SCRIPTS_DIR)/load.tcl
set base_stage [expr {[info exists ::env(ECO_BASE_STAGE)] ? $::env(ECO_BASE_STAGE) : "6_final"}]
load_design ../$::env(ECO_BASE_VARIANT)/$base_stage.odb ../$::env(ECO_BASE_VARIANT)/$base_stage.sdc
set base_results [file normalize $::env(RESULTS_DIR)/../$::env(ECO_BASE_VARIANT)]
set_thread_count $::env(NUM_CORES)
set trial [expr {[info exists ::env(ECO_TRIAL)] ? $::env(ECO_TRIAL) : 0}]
set ::new_cells_mode [expr {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS)}]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Port budgets from the built tree, as in flow/cts_post.tcl
set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]

# Queries
proc find_insts {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_inst {pattern} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 940 "[llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 941 "no net $name in the base"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 942 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Data pin's net seen through buffers: the driver's instance past any BUF
proc past_buffers {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Pool for the trial on a base without one
# Fill is taken out so the new spares can be legalized beside the locked cells of the base.
set fillers {}
if {$trial == 1 || $::new_cells_mode} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
}
global_route -start_incremental
if {$trial == 1} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  # Spare flops join the leaf nets of the two domains' reset synchronizers, which no clock gate divides
  set ::spare_clock_nets [dict create]
  foreach {domain pattern} {clk {^u_rst_sync\.stage} ring_clk {^u_ring_rst_sync\.stage}} {
    dict set ::spare_clock_nets $domain [pin_net [lindex [find_insts $pattern] 0] CLK]
  }
  source [file join $flow_dir spares.tcl]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      dpl::set_padding_inst $inst 2 2
    }
  }
  detailed_placement
  dict for {name status} $before {
    [$block findInst $name] setPlacementStatus $status
  }

  # Each spare flop then moves to the nearest leaf net of its domain's tree above every clock gate, as the
  # tree builder would hang it
  foreach domain {clk ring_clk} {
    set leaves {}
    set pending [list [[$block findBTerm $domain] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set flops 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
          lappend pending [pin_net [$iterm getInst] Y]
        } elseif {[string match SDF* $master]} {
          set flops 1
        }
      }
      if {$flops} {
        lappend leaves $net
      }
    }
    foreach inst [find_insts {^spare_.*_sync\.stage}] {
      if {($domain eq "ring_clk") != [string match spare_ring_* [$inst getName]]} continue
      set box [$inst getBBox]
      set best ""
      foreach net $leaves {
        set driver [[net_driver $net] getInst]
        set driver_box [$driver getBBox]
        set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $best
    }
  }
}

# A database from before the hold stage still has tie nets named like their tie cells
source [file join $flow_dir spare_nets.tcl]

# Spares
# A spare is taken in name order from its region, loses its tie and its dont_touch, and is wired by
# connect. Every net that gains or loses a pin is routed again.
set ::changed_nets {}
set ::used {}
set ::new_cells {}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

proc take {region kind} {
  set names [lmap inst [find_insts "^spare_${region}_${kind}_\\d+$"] {$inst getName}]
  foreach name [lsort -dictionary $names] {
    set inst [$::block findInst $name]
    if {[lsearch -exact $::used $inst] >= 0} continue
    lappend ::used $inst
    if {$::new_cells_mode} {
      return [new_cell $inst [regsub {^spare_} $name eco_]]
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ::changed_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    return $inst
  }
  utl::error FLW 943 "no free $kind spare left in region $region"
}

# A new cell of a spare's kind in the spare's place, for the all-layer fallback
proc new_cell {spare name} {
  set inst [odb::dbInst_create $::block [$spare getMaster] $name]
  $inst setLocation {*}[$spare getLocation]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# A new flop goes into the scan chain right after another: it takes over what that flop's QN drove
proc chain_after {anchor inst} {
  set net [pin_net $anchor QN]
  set out [odb::dbNet_create $::block "eco_[$inst getId]_qn"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$inst findITerm SI] connect $net
  [$inst findITerm QN] connect $out
  lappend ::changed_nets [$net getName] [$out getName]
  lappend ::chain_inserts [list [$anchor getName] [$inst getName]]
}
set ::chain_inserts {}

proc take_flop {region pair stage} {
  set inst [find_inst "^spare_${region}_${pair}_sync\\.stage\\\\\\\[$stage\\\\\\\]$"]
  lappend ::used $inst
  if {$::new_cells_mode} {
    set flop [new_cell $inst [regsub {^spare_} [$inst getName] eco_]]
    foreach pin {CLK SE} {
      [$flop findITerm $pin] connect [pin_net $inst $pin]
    }
    lappend ::changed_nets [[pin_net $inst CLK] getName] [[pin_net $inst SE] getName]
    set last [find_inst "^spare_${region}_${pair}_sync\\.stage\\\\\\\[1\\\\\\\]$"]
    foreach entry $::chain_inserts {
      if {[lindex $entry 0] eq [$last getName] || [string match "eco_${region}_${pair}_sync*" [lindex $entry 0]]} {
        set last [$::block findInst [lindex $entry 1]]
      }
    }
    chain_after $last $flop
    return $flop
  }
  # In the trial on a base without a pool the new flops are not in a scan chain yet
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    [$inst findITerm QN] connect [odb::dbNet_create $::block "eco_[$inst getId]_qn"]
  }
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::changed_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets [$net getName]
}

proc gate {region kind name inputs} {
  set inst [take $region $kind]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set net [odb::dbNet_create $::block "eco_$name"]
  connect $inst Y $net
  return $net
}

# Moves a load pin onto a new net
proc move_load {inst pin net} {
  connect $inst $pin $net
}

# Ring side: CTRL[4]
# The spare flop takes in_data[4] on every accepted CTRL write and clears on the ring reset, like ctrl_load,
# whose enable terms it shares: ctrl_load's next state is AND3(reset, OAI21(a, b, ctrl_load), OR3(d0, a, b)),
# where a and b are high unless a CTRL write is on the data frame.
set ring_flop [take_flop ring 0 0]
set ring_qn [pin_net $ring_flop QN]
set load_driver [past_buffers [pin_net [find_inst {^u_ring\.ctrl_load\$}] D]]
set load_gate [$load_driver getInst]
if {![string match AND3* [[$load_gate getMaster] getName]]} {
  utl::error FLW 944 "ctrl_load's next state comes from [[$load_gate getMaster] getName], not the AND3 that the edit expects"
}
set hold_gate [[net_driver [pin_net $load_gate B]] getInst]
if {![string match OAI21* [[$hold_gate getMaster] getName]]} {
  utl::error FLW 945 "ctrl_load's hold term comes from [[$hold_gate getMaster] getName], not an OAI21"
}
set not_address_one [pin_net $hold_gate A1]
set not_write [pin_net $hold_gate A2]
set ctrl_write [gate ring NOR2 ctrl_write [list A $not_address_one B $not_write]]
set ring_keep [gate ring NOR2 ctrl_keep [list A $ctrl_write B $ring_qn]]
set ring_next [gate ring AO21 ctrl_next [list A1 $ctrl_write A2 [find_net "u_ring.in_data\\\[4\\\]"] B $ring_keep]]
set ring_run [gate ring INV ring_run [list A [find_net ring_rst]]]
set ring_d [gate ring AND2 ctrl_d [list A $ring_next B $ring_run]]
connect $ring_flop D $ring_d

# CTRL read-back: bit 4 of the read data at address 1
# The read mux is built inverted: the AOI21 ahead of ring_out_data[4] has on B the product of terms that
# are low where a selected source bit is high. The new term is low at address 1 with the bit set.
set out_driver [past_buffers [pin_net [find_inst {^u_ring\.ring_out_data\\\[4\\\]}] D]]
set out_gate [$out_driver getInst]
if {![string match AOI21* [[$out_gate getMaster] getName]]} {
  utl::error FLW 946 "ring_out_data\[4\] comes from [[$out_gate getMaster] getName], not the AOI21 that the edit expects"
}
set read_term [gate ring OR2 ctrl_read [list A $not_address_one B $ring_qn]]
set read_product [gate ring AND2 read_bit4 [list A [pin_net $out_gate B] B $read_term]]
move_load $out_gate B $read_product

# Core side: the synchronizer, whose second stage loads only at a window start
set sync_first [take_flop ctrl 0 0]
set sync_second [take_flop ctrl 0 1]
set sync_in [gate ctrl INV sync_in [list A $ring_qn]]
connect $sync_first D $sync_in
set window_start_n [pin_net [find_inst {^u_ingest\.window_start\$}] QN]
set window_start [gate ctrl INV window_start [list A $window_start_n]]
set sync_hold_n [gate ctrl AO22 sync_select [list A1 $window_start A2 [pin_net $sync_first QN] B1 $window_start_n \
  B2 [pin_net $sync_second QN]]]
set sync_next [gate ctrl INV sync_next [list A $sync_hold_n]]
connect $sync_second D $sync_next

# peel_force to the lanes, and its inverse, the second stage's own output, to the prior, whose paths into
# the banks' write data have the least slack
set peel_force [gate ctrl INV peel_force [list A [pin_net $sync_second QN]]]
set force_lanes [gate ctrl BUF4 peel_force_lanes [list A $peel_force]]
set force_prior_n [gate ctrl BUF4 peel_force_prior_n [list A [pin_net $sync_second QN]]]

# Lanes: the spine write registers' LLR at full scale for a peeled entry
# Per lane, with f = peel_force AND bit 11 and s = bit 12 of the written entry: bit 0 = f OR d0, bit 9 =
# f ? s : d9, bits 1 to 8 = f ? NOT s : d.
set entry_q [dict create]
foreach inst [find_insts {^u_array\.u_xbar_wr\.entry_q\\\[\d+\\\]}] {
  regexp {entry_q\\\[(\d+)\\\]} [$inst getName] -> bit
  dict set entry_q $bit $inst
}
for {set lane 0} {$lane < 8} {incr lane} {
  set data {}
  for {set bit 0} {$bit < 13} {incr bit} {
    set index [expr {16 * $lane + $bit}]
    if {![dict exists $entry_q $index]} {
      utl::error FLW 947 "no spine write register for lane $lane bit $bit"
    }
    lappend data [pin_net [dict get $entry_q $index] D]
  }
  set region lane$lane
  set force [gate $region BUF lane${lane}_force [list A $force_lanes]]
  set peeled [lindex $data 11]
  set sign [lindex $data 12]
  set full_n [gate $region NAND2 lane${lane}_full_n [list A $force B $peeled]]
  set full [gate $region AND2 lane${lane}_full [list A $force B $peeled]]
  set full_one [gate $region NOR2 lane${lane}_full_one [list A $full_n B $sign]]
  set full_zero [gate $region AND2 lane${lane}_full_zero [list A $full B $sign]]
  set new [gate $region OR2 lane${lane}_llr0 [list A $full B [lindex $data 0]]]
  move_load [dict get $entry_q [expr {16 * $lane}]] D $new
  for {set bit 1} {$bit <= 9} {incr bit} {
    set term [expr {$bit == 9 ? $full_zero : $full_one}]
    set new [gate $region AO21 lane${lane}_llr$bit [list A1 $full_n A2 [lindex $data $bit] B $term]]
    move_load [dict get $entry_q [expr {16 * $lane + $bit}]] D $new
  }
}

# Prior of the peeling engine: 511 with the rule
# Each bit of win_prior reaches, through buffers, hold cells and inverters, the window register's own enable mux, the
# scan chain, the banks' init data and the peeling engine's LLR. A load belongs to the peeling engine when
# every register behind its other inputs is a win_prior bit or a register of u_peel. Its net then carries the
# bit (OR with peel_force) or its inverse (AND with NOT peel_force).
proc support {net depth} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [list port]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock]} {
    return [list [$inst getName]]
  }
  if {$depth > 12} {
    return [list deep]
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[support [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $found]
}

set prior_pins 0
set prior_groups [dict create]
for {set bit 0} {$bit < 9} {incr bit} {
  set register [find_inst "^u_ctrl\\.win_prior\\\\\\\[$bit\\\\\\\]"]
  set pending [list [list [pin_net $register QN] 1]]
  set groups [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [list [pin_net $inst Y] [expr {$inverted ^ [string match INV* $master]}]]
        continue
      }
      if {[regexp {^(SDF|DFF)} $master]} continue
      set others {}
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend others {*}[support [$other getNet] 0]
        }
      }
      set peel 1
      foreach name [lsort -unique $others] {
        if {![regexp {^(u_ctrl\.win_prior\\\[|u_peel\.)} $name]} {
          set peel 0
        }
      }
      if {$peel} {
        dict lappend groups [list [$net getName] $inverted] $iterm
      }
    }
  }
  if {[dict size $groups] == 0} {
    utl::error FLW 948 "win_prior\[$bit\] reaches no load of the peeling engine"
  }
  dict set prior_groups $bit $groups
}

# Edits once every bit is classified, since an edit changes the support that the next bit would see
dict for {bit groups} $prior_groups {
  dict for {key iterms} $groups {
    lassign $key net_name inverted
    set net [find_net $net_name]
    if {$inverted} {
      set new [gate prior AND2 prior${bit}_n_[llength $::used] [list A $net B $force_prior_n]]
    } else {
      set force_prior [gate prior INV peel_force_prior_[llength $::used] [list A $force_prior_n]]
      set new [gate prior OR2 prior${bit}_[llength $::used] [list A $net B $force_prior]]
    }
    foreach iterm $iterms {
      move_load [$iterm getInst] [[$iterm getMTerm] getName] $new
      incr prior_pins
    }
  }
}
puts "ECO: the prior of the peeling engine forced at $prior_pins pins"

# Used spares by kind
set kinds [dict create]
foreach inst $::used {
  dict incr kinds [[$inst getMaster] getName]
}
puts "ECO: [llength $::used] spares used ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }])"

# The fallback's new cells are legalized with every cell of the base locked, two sites of padding beside
# each
if {$::new_cells_mode} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::new_cells $inst] >= 0} {
      dpl::set_padding_inst $inst 2 2
      continue
    }
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  set ::used $::new_cells
  puts "ECO: [llength $::new_cells] new cells in the spares' places, legalized"
}

# Neighbours
# The wires of every signal net of a cell within 1 um of a used spare are cleared too, so the router finds
# access to the spare's pins. Clock nets keep theirs: the spares' padding keeps clock pins of neighbours
# two sites away, and a rerouted clock net would move the tree's timing. So do nets that reach a memory pin
# or a port, whose hold the base's hold stage set with these wires and which a metal-only revision could
# only mend with spare delay cells.
set margin $dbu
set neighbours 0
set kept_nets 0
set near {}
foreach inst $::used {
  set box [$inst getBBox]
  lappend near [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::used $inst] >= 0 || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach area $near {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set macro 0
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] isBlock]} {
            set macro 1
            break
          }
        }
        if {!$macro} {
          lappend ::changed_nets [$net getName]
        } else {
          incr kept_nets
        }
      }
      break
    }
  }
}
puts "ECO: $neighbours cells within 1 um of the used spares, $kept_nets of their pins on memory or port nets keep their wires"

# Routing of the nets whose pins changed, and of the neighbours' nets
set access_nets_file $::env(RESULTS_DIR)/eco_access_nets.txt
if {[file exists $access_nets_file]} {
  set file [open $access_nets_file]
  set access_nets [split [string trim [read $file]] "\n"]
  close $file
  puts "ECO: [llength $access_nets] nets from earlier attempts lose their wires before the router starts"
  lappend ::changed_nets {*}$access_nets
}
set rerouted 0
foreach name [lsort -unique $::changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental

# Trial: timing of the changed pins with global-route parasitics, then stop
if {$trial} {
  estimate_parasitics -global_routing
  set out [open $::env(RESULTS_DIR)/eco_trial_pins.tsv w]
  puts $out "# pin\tsetup at SS (ps)\thold at FF (ps), global-route parasitics (eco/metal_change.tcl, ECO_TRIAL=$trial)"
  foreach pattern {spare_* u_array.u_xbar_wr.entry_q*} {
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] {
      if {[get_property $pin is_clock] || [string match */S? [get_full_name $pin]]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [string match spare_*_tie_* [get_full_name $net]]} continue
      puts $out "[get_full_name $pin]\t[format %.1f [get_property $pin slack_max]]\t[format %.1f [get_property $pin slack_min]]"
    }
  }
  foreach pin [get_pins -of_objects [get_cells u_ring.ring_out_data*] -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]]} {
      puts $out "[get_full_name $pin]\t[format %.1f [get_property $pin slack_max]]\t[format %.1f [get_property $pin slack_min]]"
    }
  }
  close $out
  puts [format "ECO trial: setup %.1f ps, hold %.1f ps over the whole block" [sta::worst_slack -max] [sta::worst_slack -min]]
  # Worst paths through the used gates of each region, for the delay that the edit adds
  foreach region {prior lane ctrl ring} {
    set pins [get_pins -quiet -of_objects [get_cells spare_${region}*] -filter "direction == output"]
    set pins [lmap pin $pins {expr {[llength [get_nets -quiet -of_objects $pin]] ? $pin : [continue]}}]
    if {![llength $pins]} continue
    puts "ECO trial: worst setup path through the used spares of $region"
    report_checks -path_delay max -through $pins -format full_clock_expanded -digits 1
    puts "ECO trial: worst hold path through the used spares of $region"
    report_checks -path_delay min -through $pins -format full_clock_expanded -digits 1
  }
  # The edited database, for sign-off's equivalence and crossing checks ahead of the router
  write_db $::env(RESULTS_DIR)/eco_trial.odb
  exit
}

# The router stops on a pin without an access point (DRT-1231); its nets are named for the next attempt,
# which clears them before its only router run, as in the base's change-order flow.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)} message]} {
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log r]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error $message
  }
  set file [open $access_nets_file a]
  foreach {match inst_name pin_name} $pins {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "ECO: no access point on $inst_name/$pin_name, [$net getName] loses its wires in the next attempt"
    puts $file [$net getName]
  }
  close $file
  utl::error FLW 949 "the router stopped on [expr {[llength $pins] / 3}] pins without access points"
}

# Fill of the fallback, placed again; a filler that fits back in its old place takes its old name
if {$::new_cells_mode} {
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  set old_fillers [dict create]
  foreach entry $fillers {
    lassign $entry name master x y orient
    dict set old_fillers [list $master $x $y $orient] $name
  }
  foreach inst [$block getInsts] {
    if {![string match ECO_FILLER_* [$inst getName]]} continue
    set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $old_fillers $key]} {
      $inst rename [dict get $old_fillers $key]
    }
  }
  global_connect
  check_placement
}

# Results for the flow's report and GDS steps, which read 6_1_fill, and the scan order with the fallback's
# new flops
file copy -force $base_results/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set in [open $base_results/scan_chains_leaf.tsv r]
set out [open $::env(RESULTS_DIR)/scan_chains_leaf.tsv w]
set inserts [dict create]
foreach entry $::chain_inserts {
  dict set inserts [lindex $entry 0] [lindex $entry 1]
}
set position 0
set current ""
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} {
    puts $out $line
    continue
  }
  lassign [split $line "\t"] chain old_position name clock
  if {$chain ne $current} {
    set current $chain
    set position 0
  }
  puts $out "$chain\t$position\t$name\t$clock"
  incr position
  while {[dict exists $inserts $name]} {
    set name [dict get $inserts $name]
    puts $out "$chain\t$position\t$name\t$clock"
    incr position
  }
}
close $in
close $out
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
