# Change-order revision on the routed base database, run through the flow's 'run' target
#
# ECO_BASE_VARIANT names the base's results folder beside this variant's, and ECO_REVISION_ODB the revision's
# 1_synth.odb. The results (5_route.odb, .sdc and .v, and the scan order) feed the flow's finish steps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_BASE_VARIANT)/6_final.odb ../$::env(ECO_BASE_VARIANT)/6_final.sdc
set base_results [file normalize $::env(RESULTS_DIR)/../$::env(ECO_BASE_VARIANT)]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Port budgets from the built tree, as in flow/cts_post.tcl
set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]

# Logic patch
# No tool computes a functional patch, so eco/logic_patch.py compares the base with the revision's synthesized
# netlist and writes the gate-level edit.
set edits $::env(RESULTS_DIR)/eco_edits.tcl
exec openroad -python -exit -no_splash [file join [file dirname [info script]] logic_patch.py] -- \
  --base $base_results/6_final.odb --revision $::env(ECO_REVISION_ODB) \
  --liberty $::env(SLOW_LIB_FILES) --edits $edits --spares spare_ >@ stdout 2>@ stderr

# Fill is taken out for the legalization and placed again after routing
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Edit commands of the patch
set ::changed_nets {}
set ::new_cells {}
set ::new_flops {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_add_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "cannot create $name ($master)"
  }
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
    lappend ::changed_nets $net_name
  }
  lappend ::new_cells $inst
  return $inst
}

proc eco_add_flop {name master clock pins} {
  lappend ::new_flops [list [eco_add_cell $name $master $pins] $clock]
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  lappend ::changed_nets [[$iterm getNet] getName] $net_name
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
      lappend ::changed_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

source $edits
puts "ECO: [llength $::new_cells] cells added, [llength $::new_flops] of them registers"

# Starting places
# Each new cell starts at the centre of the placed cells that it connects to, in rounds so that cells fed
# only by other new cells follow them. Clock and scan enable pins do not count.
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $::new_cells {
    if {[dict exists $placed [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $::new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
        lassign [instance_centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $::new_cells {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 931 "[$inst getName] connects to no placed cell"
  }
}

# New registers on clock leaves and scan chains
# A register joins the nearest leaf net of its own clock tree, next to a flop of that leaf in the base's scan
# order. The two stages of a synchronizer go in together and in order, so a first stage never ends a chain.
proc clock_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set flops 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name]} {
        set flops 1
      }
    }
    if {$flops} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sync_group {name} {
  set group ""
  regexp {^(.*_sync)\.stage} $name -> group
  return $group
}

set chains [dict create]
set in [open $base_results/scan_chains_leaf.tsv r]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line "\t"] chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $in

set units [dict create]
foreach entry $::new_flops {
  lassign $entry inst clock
  set group [sync_group [$inst getName]]
  if {$group eq ""} {
    set group [$inst getName]
  }
  dict lappend units $group $entry
}

dict for {group entries} $units {
  set members [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $entries]
  set clock [lindex $members 0 1]
  set sum_x 0
  set sum_y 0
  foreach entry $members {
    lassign [instance_centre [lindex $entry 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set unit_x [expr {$sum_x / [llength $members]}]
  set unit_y [expr {$sum_y / [llength $members]}]

  # Nearest leaf net by its driver
  set leaf ""
  set best 0
  foreach net [clock_leaf_nets [[$block findBTerm $clock] getNet]] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [instance_centre [$driver getInst]] x y
    set distance [expr {abs($x - $unit_x) + abs($y - $unit_y)}]
    if {$leaf eq "" || $distance < $best} {
      set leaf $net
      set best $distance
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 932 "no clock leaf net of $clock for $group"
  }

  # Nearest flop of that leaf in a chain of that clock, after which the unit goes in. A first stage whose
  # own second stage follows it is skipped.
  set anchor ""
  set best 0
  dict for {chain flops} $chains {
    for {set position 0} {$position < [llength $flops]} {incr position} {
      lassign [lindex $flops $position] name flop_clock
      if {$flop_clock ne $clock} continue
      set flop [$block findInst $name]
      if {[[$flop findITerm CLK] getNet] ne $leaf} continue
      set next_name [lindex $flops [expr {$position + 1}] 0]
      if {[sync_group $name] ne "" && [sync_group $name] eq [sync_group $next_name]} continue
      lassign [instance_centre $flop] x y
      set distance [expr {abs($x - $unit_x) + abs($y - $unit_y)}]
      if {$anchor eq "" || $distance < $best} {
        set anchor [list $chain $position]
        set best $distance
      }
    }
  }
  if {$anchor eq ""} {
    utl::error FLW 933 "no scan flop on [$leaf getName] for $group"
  }
  lassign $anchor chain position
  set flops [dict get $chains $chain]
  set flop [$block findInst [lindex $flops $position 0]]

  # The pin that the anchor's scan output reaches now: the next flop's SI, or the scan_out port buffer
  if {$position + 1 < [llength $flops]} {
    set sink [[$block findInst [lindex $flops [expr {$position + 1}] 0]] findITerm SI]
  } else {
    set sink [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set sink [$sink findITerm A]
  }
  set scan_net [$sink getNet]
  set scan_enable [[$flop findITerm SE] getNet]
  lappend ::changed_nets [$scan_net getName] [$scan_enable getName] [$leaf getName]
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $scan_net
    set scan_net [[$inst findITerm QN] getNet]
    lappend ::changed_nets [$scan_net getName]
  }
  $sink disconnect
  $sink connect $scan_net

  set inserted {}
  foreach entry $members {
    lappend inserted [list [[lindex $entry 0] getName] $clock]
  }
  dict set chains $chain [linsert $flops [expr {$position + 1}] {*}$inserted]
  puts [format "ECO: %s on %s, %.1f um from its driver, in scan chain %d after %s" $group [$leaf getName] \
    [expr {double($best) / $dbu}] $chain [$flop getName]]
}

set out [open $::env(RESULTS_DIR)/scan_chains_leaf.tsv w]
puts $out "# chain\tposition\tinstance\tclock (eco/apply_change.tcl, the base's order with the new registers)"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach entry [dict get $chains $chain] {
    puts $out "$chain\t$position\t[lindex $entry 0]\t[lindex $entry 1]"
    incr position
  }
}
close $out

# Legalization
# Every cell of the base is locked, so only the new cells move.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::new_cells $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
# Two sites of padding keep the new cells off the pins of the locked cells beside them. With the flow's one
# site, the router found no access point on a neighbour's SE pin (DRT-1231) after about 25 minutes.
foreach inst $::new_cells {
  dpl::set_padding_inst $inst 2 2
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Nets of the cells beside the new ones lose their wires as well. Left in place, their wires crowd the new
# pins, and in the hold repair with delay cells the router kept 36 markers there that it could not clear
# (runs/hold_eco.rst). Clock nets keep their wires unless a new register joins them.
set margin [expr {$dbu}]
set tile [expr {10 * $dbu}]
set near [dict create]
foreach inst $::new_cells {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set x [expr {[lindex $area 0] / $tile}]} {$x <= [lindex $area 2] / $tile} {incr x} {
    for {set y [expr {[lindex $area 1] / $tile}]} {$y <= [lindex $area 3] / $tile} {incr y} {
      dict lappend near $x,$y $area
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::new_cells $inst] >= 0 || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]
  if {![dict exists $near $key]} continue
  set beside 0
  foreach area [dict get $near $key] {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set beside 1
      break
    }
  }
  if {!$beside} continue
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ::changed_nets [$net getName]
    }
  }
}
puts "ECO: $neighbours cells beside the new ones"

# Nets named by an earlier attempt whose router stopped on a pin without an access point (see below) lose their
# wires as well, before this attempt's router starts
set access_nets_file $::env(RESULTS_DIR)/eco_access_nets.txt
set access_nets {}
if {[file exists $access_nets_file]} {
  set file [open $access_nets_file]
  set access_nets [split [string trim [read $file]] "\n"]
  close $file
  puts "ECO: [llength $access_nets] nets from earlier attempts lose their wires before the router starts"
  lappend ::changed_nets {*}$access_nets
}

# Routing of the nets whose pins changed
set rerouted 0
foreach name [lsort -unique $::changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental
# A pin left without an access point stops the router (DRT-1231), on nets whose wires were kept. A router run
# that stopped is no result, and another router run in this session would start from its markers (in release 1.0
# the second run carried the first run's 1,326 markers to its end). So the nets of those pins are added to
# eco_access_nets.txt and this attempt fails; the Makefile starts the next attempt from the base database, where
# those nets lose their wires before the only router run of that attempt. The error carries only its code, so
# the pins are read from this run's log.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)} message]} {
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log r]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error $message
  }
  set file [open $access_nets_file a]
  foreach {match inst_name pin_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "ECO: no access point on $inst_name/$pin_name, [$net getName] loses its wires in the next attempt"
    puts $file [$net getName]
  }
  close $file
  utl::error FLW 937 "the router stopped on [expr {[llength $pins] / 3}] pins without access points"
}

# Fill
# The filler placement fills every gap again. Wherever it puts the base's filler back in its place, that
# instance takes the base's name, so only the fill beside the new cells changes.
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set old_fillers {}
foreach entry $fillers {
  lassign $entry name master x y orient
  dict set old_fillers [list $master $x $y $orient] $name
}
set restored 0
foreach inst [$block getInsts] {
  if {![string match ECO_FILLER_* [$inst getName]]} continue
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $old_fillers $key] && [$inst rename [dict get $old_fillers $key]]} {
    incr restored
  }
}
puts "ECO: [llength $fillers] fill cells in the base, $restored of them back in place"
global_connect
check_placement

# Results of the revision for the flow's finish steps, written before the extraction below
file copy -force $base_results/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/5_route.v
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Extracted slack at both corners, in ps, for the record. The base is not timed here, because its
# parasitics would stay in memory through the router, which already needs about 30 GB on this block.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco.spef
puts [format "ECO slack: setup %.1f ps (TNS %.1f ps), hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
