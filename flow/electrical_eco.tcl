# Slew and capacitance repair on the routed database, judged with extracted parasitics at every corner
#
# Run through the flow's 'run' target from 5_4_hold.odb, the last database that the flow changes before the
# finish steps, with CORNERS = slow typ fast (the root Makefile's electrical stage); writes
# 5_5_electrical.odb, which replaces 5_route.odb. The repairs after placement and after global routing aim
# 20% under the Liberty limits (SLEW_MARGIN, CAP_MARGIN) with estimated parasitics, and routing and the hold
# stage change nets after them. Here the routed layout is extracted as sign-off extracts it (the platform's
# rules, one SPEF read for every corner), and every net with a pin above ELECTRICAL_TARGET (a share of its
# limit, 0.95 unless set) at any corner has its load split: a new buffer of the driver's master (BUFx4 of the
# driver's flavour where the driver is no buffer) takes the half of the loads farthest from the driver, at
# their centre. The new buffers are legalized beside the locked layout, their nets and the signal nets of
# cells within 1 um of them lose their wires, and the router routes them again. flow/electrical_check.tcl then
# judges the result in a session of its own with a new extraction, and fails on any pin over its limit.
#
# The extraction runs in a session of its own (flow/extract_spef.tcl), since extraction in the session that
# routes rewrites the wires that the router then reads (runs/hold_eco.rst). An attempt whose router stops on
# a pin without an access point (DRT-1231) names its net in eco_access_nets.txt and fails; the next attempt
# clears that net's wires too (the root Makefile's ECO_RETRY).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_hold.odb 5_4_hold.sdc
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] electrical_limits.tcl]
set target [expr {[info exists ::env(ELECTRICAL_TARGET)] ? $::env(ELECTRICAL_TARGET) : 0.95}]

# Port budgets from the built tree, as in flow/cts_post.tcl
set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spef $::env(RESULTS_DIR)/5_5_electrical_in.spef
exec env EXTRACT_ODB=5_4_hold.odb EXTRACT_SDC=5_4_hold.sdc EXTRACT_SPEF=$spef \
  $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] extract_spef.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Nets to split, each with its worst entry
set entries [electrical_pins $target]
set nets [dict create]
foreach entry $entries {
  lassign $entry pin_name kind corner value limit
  puts "Electrical ECO: above [expr {100.0 * $target}]%: [electrical_format $entry]"
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    utl::error FLW 1109 "$pin_name is above [expr {100.0 * $target}]% of its max $kind limit and is not a cell pin"
  }
  set name [[[sta::sta_to_db_pin $pin] getNet] getName]
  if {![dict exists $nets $name]} {
    dict set nets $name $entry
  }
}
puts "Electrical ECO: [llength $entries] pins on [dict size $nets] nets above [expr {100.0 * $target}]% of a limit"

set new_cells {}
set changed_nets {}
if {[dict size $nets]} {
  remove_fillers
  global_route -start_incremental
  set index 0
  dict for {name entry} $nets {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} {
      utl::error FLW 1106 "net $name ([$net getSigType]) is above [expr {100.0 * $target}]% of a limit; only signal\
        nets are split here"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || [llength $loads] < 2} {
      utl::error FLW 1107 "net $name has no cell driver, a port or fewer than two loads, and cannot be split"
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set by_distance {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set by_distance [lsort -integer -decreasing -index 0 $by_distance]
    set far [lrange $by_distance 0 [expr {[llength $by_distance] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    foreach item $far {
      lassign $item - iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^BUF} $master]} {
      regexp {(_ASAP7_75t_\w+)$} $master -> flavour
      set master BUFx4$flavour
    }
    set buffer_name electrical_buf_$index
    set net_name electrical_net_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
    set box [$inst getBBox]
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block $net_name]
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    incr index
    lappend new_cells $inst
    lappend changed_nets $name $net_name
    puts [format "Electrical ECO: %s split: %d of %d loads to %s (%s) at (%.2f, %.2f) um, for %s" $name [llength $far] \
      [llength $loads] $buffer_name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [electrical_format $entry]]
  }

  # The new buffers are legalized with every other cell locked, a site of padding beside each
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} {
      dpl::set_padding_inst $inst 1 1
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

  # Neighbours within 1 um of a new buffer lose the wires of their signal nets, as in eco/metal_change.tcl,
  # except nets on a memory pin or a port, whose hold the hold stage set with these wires; clock nets keep
  # theirs
  set near {}
  foreach inst $new_cells {
    set box [$inst getBBox]
    lappend near [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] \
      [expr {[$box yMax] + $dbu}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || [[$inst getMaster] isBlock]} continue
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
            lappend changed_nets [$net getName]
          }
        }
        break
      }
    }
  }
  puts "Electrical ECO: $neighbours cells within 1 um of the new buffers"

  set access_nets_file $::env(RESULTS_DIR)/eco_access_nets.txt
  if {[file exists $access_nets_file]} {
    set file [open $access_nets_file]
    set access_nets [split [string trim [read $file]] "\n"]
    close $file
    puts "Electrical ECO: [llength $access_nets] nets from earlier attempts lose their wires before the router starts"
    lappend changed_nets {*}$access_nets
  }
  set rerouted 0
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Electrical ECO: $rerouted nets routed again"
  global_route -end_incremental

  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_electrical_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)} message]} {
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
      puts "Electrical ECO: no access point on $inst_name/$pin_name, [$net getName] loses its wires in the next attempt"
      puts $file [$net getName]
    }
    close $file
    utl::error FLW 1108 "the router stopped on [expr {[llength $pins] / 3}] pins without access points"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

file copy -force $::env(RESULTS_DIR)/5_4_hold.sdc $::env(RESULTS_DIR)/5_5_electrical.sdc
orfs_write_db $::env(RESULTS_DIR)/5_5_electrical.odb
