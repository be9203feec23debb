# After the clock tree: memory clock gates onto the register tree, scan links by leaf, port budgets, repair, clock spacing rule

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sinks far from their leaf buffer move to a nearer leaf of the same depth (flow/clock_leaves.tcl)
source [file join [file dirname [info script]] clock_leaves.tcl]
mend_far_clock_sinks $block $::env(CLOCK_LEAF_REACH) $::env(CLOCK_LEAF_MAX_SINKS)
lassign [farthest_clock_sink $block] distance name
puts [format "Clock leaves: farthest sink after the move %.1f um from its leaf buffer (%s)" $distance $name]
if {$distance > $::env(CLOCK_LEAF_REACH) + 2} {
  utl::error FLW 995 "clock sink $name lies $distance um from its leaf buffer after the move"
}

# Leaf nets of a clock net's tree: nets that clock flops, reached through the tree's buffers and delay buffers but
# not through clock gates
proc clock_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set flops 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set output [$inst findITerm Y]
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
  if {![llength $leaves]} {
    return [list $net]
  }
  return $leaves
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [$box xMin] [$box yMin]]
}

# Each memory clock gate is fed through a BUFx12 of its own from the net that feeds the nearest leaf buffer
# of its clock's tree, and both stand beside the memory's clock pin. The branch then carries the same load
# as in release 1.0, where that BUFx12 drove the memory pin itself, and the memory is clocked about one gate
# delay later. Hung on the branch without the buffer, the gates' 6 fF clock pins took 22 of them over 60 ps
# of slew at the typical corner, up to 96 ps beside the memory and 81 ps beside the leaf buffer
# (runs/power_recovery.rst). A 25 fF pin hung directly on a leaf net took that leaf's clock slew to
# 68.5 ps (runs/first_signoff.rst).
set memory_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memory_clock_index 0
foreach entry $::memory_clock_gates {
  lassign $entry gate_name inst_name pin_name net_name
  set gate [$block findInst $gate_name]
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $pin_name]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
    lassign [net_driver_xy $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # The branch that feeds the chosen leaf: the input net of the leaf's driver, or the leaf itself when the
  # port drives it directly
  set branch $best
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set branch [$input getNet]
      }
    }
  }
  set name "clkbuf_memory_$memory_clock_index"
  set buffer [odb::dbInst_create $block $memory_clock_buffer $name]
  set net [odb::dbNet_create $block "clknet_memory_$memory_clock_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  incr memory_clock_index
  # Buffer and gate just outside the macro's west or east edge, level with the pin; detailed placement
  # legalizes them
  set macro_box [$inst getBBox]
  set halo [expr {round(2.5 * $dbu)}]
  set width [expr {[$memory_clock_buffer getWidth] + [[$gate getMaster] getWidth]}]
  if {abs($pin_x - [$macro_box xMin]) <= abs($pin_x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $halo - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$x + [$memory_clock_buffer getWidth]}] $pin_y
  $gate setPlacementStatus PLACED
  puts "Clock tree: $inst_name $pin_name gated by $gate_name behind $name, fed from [$branch getName], leaf driver [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

# Scan links by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]
lassign [restitch_by_leaf $block $::env(RESULTS_DIR)/scan_chains.tsv $::env(RESULTS_DIR)/scan_chains_leaf.tsv] before after removed
puts "Scan restitch: $before links across leaf nets before, $after after, $removed buffers removed"
puts [format "Scan restitch: link length %.0f um before, %.0f um after" \
  [expr {double($::restitch_length_before) / $dbu}] [expr {double($::restitch_length_after) / $dbu}]]

# Port budgets follow the tree
set ::clock_tree_built 1
source $::env(COLUSA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold margin at memory inputs
# Repair judges hold with estimated parasitics. On the extracted layout the memory inputs keep less than that:
# in run G the check-list RAM's wd_in[33] was repaired to +10 ps after the tree and global routing and read
# -8.7 ps once routed, since the memories' clock runs through a buffer and a clock gate on a wire of its own
# (runs/power_recovery.rst). A minimum delay of MEMORY_HOLD_MARGIN on every memory input pin but the clocks
# adds that much to the hold requirement there, for this repair and for the one after global routing, which
# reads it from 4_cts.sdc. flow/hold_eco.tcl takes it off before it judges the 6 ps goal; sign-off reads the
# constraints/ files, never these.
source [file join [file dirname [info script]] memory_inputs.tcl]
set memory_inputs [memory_input_pins]
set_min_delay $::env(MEMORY_HOLD_MARGIN) -to $memory_inputs
puts "Hold margin: $::env(MEMORY_HOLD_MARGIN) ps more at [llength $memory_inputs] memory input pins"

# Repair at the slow and fast corners together
repair_timing_helper -setup

# Hold in two steps. The platform bars the HB delay cells with every other xp-size cell. Repair takes one
# hold cell for every endpoint, and with them freed it takes HB4xp67, which adds about 58 ps at the fast
# corner and 163 ps at the slow one however small the miss. On the scan links that is cheap, but on SRAM
# inputs it left 5 ps of setup at global routing (runs/restitch_signoff.rst). So HB4xp67 goes only where
# setup keeps 60 ps beside it, and BUFx2 repairs the rest where setup keeps the 30 ps that setup repair aims at.
# Hold repair sets the worst setup path: in run G it was a counter regfile write address carrying an HB4xp67 that
# the first step had placed with 60 ps of setup left (runs/power_recovery.rst).
set delay_cells [get_lib_cells {*/HB?xp67_ASAP7_75t_L */HB?xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 60 -verbose
set_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Every scan port still meets a buffer after repair (flow/scan_ports.tcl)
source [file join [file dirname [info script]] scan_ports.tcl]
puts "Scan ports: [buffer_scan_ports $block] buffers added after repair"

detailed_placement
check_placement -verbose

# Double spacing on every clock net from M4 up, since crosstalk delay is not timed. The tree runs on M4 and
# above (MIN_CLK_ROUTING_LAYER); on M2 and M3 the clock nets only drop to the flops' clock pins, among dense
# cell pins, and there the rule held the router back: after its second iteration in the first whole sign-off
# run, 1,036 of the 1,119 M2 spacing markers and 831 of the 1,968 M3 spacing markers involved a clock net.
# Full pass 5 narrowed the rule just before the router and left 2,728 markers after two iterations, against
# 7,065 (runs/second_signoff.rst). It is narrowed here, so that global routing plans with the same rule.
create_ndr -name clock_double_spacing -spacing {*2}
set tech [[ord::get_db] getTech]
set rule [$block findNonDefaultRule clock_double_spacing]
foreach name {M1 M2 M3} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    utl::error FLW 992 "clock_double_spacing has no rule on $name"
  }
  $layer_rule setSpacing [$layer getSpacing]
}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule ne "NULL"} {
    puts "Clock rule on $name: spacing [expr {[$layer_rule getSpacing] / 1000.0}] um"
  }
}
assign_ndr -ndr clock_double_spacing -all_clocks
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
