# Sinks far from their leaf buffer, mended right after the clock tree is built (sourced by flow/cts_post.tcl)
#
# The tree builder clusters sinks and then drives each cluster from one leaf buffer, but it can hang a sink on a
# leaf whose buffer and other sinks lie far away. In release 1.2 it put u_array.g_bank[6].u_bank.rd_slot_q[1] on
# clknet_leaf_37_clk_regs, whose BUFx12 and 19 other sinks lie within 4 um of each other, 30.6 um west of the flop.
# The routed leg to that one pin gave it 74.9 ps of clock slew at the typical corner, over the specification's
# 60 ps (runs/release_1_2.rst). Every other pin stayed under 44 ps.
#
# A sink is far when its clock pin lies more than CLOCK_LEAF_REACH um (Manhattan) from its leaf buffer's output
# pin. The reach is half the tree's cluster diameter (flow/cts.mk), the distance a sink at a cluster's edge has
# from a buffer at its middle. Each far sink moves to the nearest other leaf of the same tree that is within the
# reach: same root (the clock port or clock gate output that the buffers lead back to) and the same number of
# buffers from that root, so that it stays on a branch of the same depth, and with fewer than
# CLOCK_LEAF_MAX_SINKS sinks. A far sink with no such leaf gets a new leaf buffer of the leaf buffer's own type,
# driven from that buffer's input net (the same depth) and placed at the sink; far sinks of the same leaf within
# the reach of that new buffer share it. A leaf buffer that drives no other buffer and lies beyond the reach of
# all its sinks moves to their middle instead. Placement is legalized later in flow/cts_post.tcl, and timing repair
# after the move sees the new loads.

proc clock_leaf_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc clock_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [clock_leaf_is_buffer [$iterm getInst]]} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc clock_leaf_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 993 "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list $x $y]
}

proc clock_leaf_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Leaf nets (clock nets driven by a buffer, with at least one sink that is not a buffer), each with its root
# net, depth and driver position
proc clock_leaf_list {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_leaf_driver $net]
    if {$driver eq "" || ![clock_leaf_is_buffer [$driver getInst]]} continue
    if {![llength [clock_leaf_sinks $net]]} continue
    set depth 0
    set root $net
    while 1 {
      set up [clock_leaf_driver $root]
      if {$up eq "" || ![clock_leaf_is_buffer [$up getInst]]} break
      set input [[$up getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set root [$input getNet]
      incr depth
    }
    lappend leaves [list $net [$root getName] $depth [clock_leaf_xy $driver]]
  }
  return $leaves
}

proc mend_far_clock_sinks {block reach_um max_sinks} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set leaves [clock_leaf_list $block]
  # Sinks on each leaf now, kept up to date as sinks move
  set load [dict create]
  foreach leaf $leaves {
    dict set load [[lindex $leaf 0] getName] [llength [clock_leaf_sinks [lindex $leaf 0]]]
  }
  set moved 0
  set buffers 0
  set relocated 0
  set worst_before 0
  foreach leaf $leaves {
    lassign $leaf net root depth xy
    set far {}
    set sinks [clock_leaf_sinks $net]
    foreach sink $sinks {
      set distance [clock_leaf_distance [clock_leaf_xy $sink] $xy]
      set worst_before [expr {max($worst_before, $distance)}]
      if {$distance > $reach} {
        lappend far [list $sink $distance]
      }
    }
    if {![llength $far]} continue
    set drives_buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [clock_leaf_is_buffer [$iterm getInst]]} {
        set drives_buffers 1
      }
    }
    if {[llength $far] == [llength $sinks] && !$drives_buffers} {
      # The buffer stands apart from all its sinks and drives no other buffer: it moves to their middle instead
      set xs [lsort -integer [lmap sink $sinks {lindex [clock_leaf_xy $sink] 0}]]
      set ys [lsort -integer [lmap sink $sinks {lindex [clock_leaf_xy $sink] 1}]]
      set driver [[clock_leaf_driver $net] getInst]
      $driver setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
      $driver setPlacementStatus PLACED
      puts "Clock leaves: [$driver getName] moved to the middle of its [llength $sinks] sinks"
      incr relocated
      continue
    }
    set new_leaves {}
    foreach entry $far {
      lassign $entry sink distance
      set sink_xy [clock_leaf_xy $sink]
      set best ""
      set best_distance 0
      foreach other $leaves {
        lassign $other other_net other_root other_depth other_xy
        if {$other_net eq $net || $other_root ne $root || $other_depth != $depth} continue
        if {[dict get $load [$other_net getName]] >= $max_sinks} continue
        set other_distance [clock_leaf_distance $sink_xy $other_xy]
        if {$other_distance <= $reach && ($best eq "" || $other_distance < $best_distance)} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      if {$best eq ""} {
        # A new leaf buffer at this sink, or one made for an earlier far sink of this leaf within reach
        foreach new_leaf $new_leaves {
          lassign $new_leaf new_net new_xy
          set new_distance [clock_leaf_distance $sink_xy $new_xy]
          if {$new_distance <= $reach && ($best eq "" || $new_distance < $best_distance)} {
            set best $new_net
            set best_distance $new_distance
          }
        }
      }
      if {$best eq ""} {
        set driver [[clock_leaf_driver $net] getInst]
        set master [$driver getMaster]
        set input_net [[$driver findITerm A] getNet]
        set name "clkbuf_far_$::clock_leaf_index"
        set buffer [odb::dbInst_create $block $master $name]
        set best [odb::dbNet_create $block "clknet_far_$::clock_leaf_index"]
        incr ::clock_leaf_index
        $best setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $best
        set x [expr {max([[$block getCoreArea] xMin], [lindex $sink_xy 0] - [$master getWidth])}]
        $buffer setLocation $x [lindex [[$sink getInst] getLocation] 1]
        $buffer setPlacementStatus PLACED
        set best_distance [expr {abs([lindex $sink_xy 0] - $x - [$master getWidth])}]
        lappend new_leaves [list $best [list [expr {$x + [$master getWidth]}] [lindex $sink_xy 1]]]
        dict set load [$best getName] 0
        incr buffers
        puts "Clock leaves: new [$master getName] $name on [$input_net getName] beside $sink_name"
      }
      $sink disconnect
      $sink connect $best
      dict incr load [$net getName] -1
      dict incr load [$best getName]
      incr moved
      puts [format "Clock leaves: %s moved from %s (%.1f um) to %s (%.1f um)" $sink_name [$net getName] \
        [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
    }
  }
  puts [format "Clock leaves: %d sinks beyond %.1f um of their leaf buffer moved, %d new leaf buffers, %d leaf buffers moved; farthest sink before %.1f um" \
    $moved $reach_um $buffers $relocated [expr {double($worst_before) / $dbu}]]
  return [list $moved $buffers $relocated]
}

# Farthest sink from its leaf buffer over all leaves, in um
proc farthest_clock_sink {block} {
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  set worst_name ""
  foreach leaf [clock_leaf_list $block] {
    lassign $leaf net root depth xy
    foreach sink [clock_leaf_sinks $net] {
      set distance [clock_leaf_distance [clock_leaf_xy $sink] $xy]
      if {$distance > $worst} {
        set worst $distance
        set worst_name "[[$sink getInst] getName] on [$net getName]"
      }
    }
  }
  return [list [expr {double($worst) / $dbu}] $worst_name]
}

set ::clock_leaf_index 0
