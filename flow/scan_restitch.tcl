# Scan links stitched again leaf by leaf once the clock tree is built (sourced by flow/cts_post.tcl)
#
# flow/scan_stitch.tcl orders each chain by location before the tree exists, so a link often joins flops on
# different leaves of the tree. On the final database of full pass 6 every scan link that repair gave a hold
# cell joined flops on different leaf nets (6,398 links), and no link on one leaf net had one
# (scripts/scan_link_leaves.py, runs/third_signoff.rst). Here each chain keeps its flops and its ends' port
# buffers, and its stitching units (a synchronizer's stages stay together and in order) are sorted by leaf
# net, leaves in the order in which the chain first met them. The chain then changes leaf once per leaf
# that it visits, instead of at most links.

proc restitch_leaf_net {unit} {
  set net [[[lindex $unit 0] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "[[lindex $unit 0] getName] has no clock net"
  }
  return [$net getName]
}

proc restitch_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
    $output connect $net
  }
  return $net
}

proc restitch_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc restitch_location {inst} {
  if {$inst eq ""} {
    return ""
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Manhattan length of a chain's links between flops, in database units
proc restitch_chain_length {units} {
  set length 0
  set here ""
  foreach unit $units {
    foreach inst $unit {
      set location [restitch_location $inst]
      if {$here ne ""} {
        incr length [restitch_distance $here $location]
      }
      set here $location
    }
  }
  return $length
}

# Reads the placement's chains from tsv, which stays as it is so the step can run again, and writes the new
# order to leaf_tsv. Returns the number of links that join different leaf nets, before and after, and of
# buffers removed.
# The links' Manhattan length before and after is left in ::restitch_length_before and _after.
proc restitch_by_leaf {block tsv leaf_tsv} {
  set ::restitch_length_before 0
  set ::restitch_length_after 0
  set chains [dict create]
  set in [open $tsv r]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] chain position name clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 962 "scan chain $chain position $position: no instance $name"
    }
    dict lappend chains $chain [list $inst $clock]
  }
  close $in
  if {[dict size $chains] != 16} {
    utl::error FLW 963 "$tsv lists [dict size $chains] chains, not 16"
  }

  set crossings_before 0
  set crossings_after 0
  set ::restitch_candidates {}
  set out [open $leaf_tsv w]
  puts $out "# chain\tposition\tinstance\tclock (flow/scan_restitch.tcl, from the placement's order in [file tail $tsv])"
  dict for {chain entries} $chains {
    set flops {}
    foreach entry $entries {
      lappend flops [lindex $entry 0]
    }
    set clock [lindex $entries 0 1]
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # The net into the first flop (the scan_in port buffer's output) and the scan_out port buffer's input
    set chain_in [[$first findITerm SI] getNet]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_driver ""
    foreach iterm [[$out_bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_driver [[$iterm getInst] findITerm A]
      }
    }
    if {$out_driver eq "" || $out_driver eq "NULL"} {
      utl::error FLW 964 "scan_out\[$chain\] is not driven by a buffer"
    }

    # Stitching units: consecutive flops of one synchronizer stay together and in order, so a first stage
    # keeps its own next stage behind it; any other flop stands alone
    set units {}
    set last_group ""
    foreach inst $flops {
      set group ""
      regexp {^(.*_sync)\.stage} [$inst getName] -> group
      if {$group ne "" && $group eq $last_group} {
        lset units end [concat [lindex $units end] [list $inst]]
      } else {
        lappend units [list $inst]
      }
      set last_group $group
    }

    set previous ""
    foreach unit $units {
      set leaf [restitch_leaf_net $unit]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_before
      }
      set previous $leaf
    }

    # Leaves in order of first appearance. Within a leaf the chain goes on to the nearest unit left, from
    # where it stands, because a leaf's units in their old order can lie at both ends of the leaf and a
    # long link loads the driving flop's output on its functional path.
    set leaves {}
    set members [dict create]
    foreach unit $units {
      set leaf [restitch_leaf_net $unit]
      if {![dict exists $members $leaf]} {
        lappend leaves $leaf
      }
      dict lappend members $leaf $unit
    }
    set order {}
    set here [restitch_location [restitch_driver $chain_in]]
    if {$here eq ""} {
      set here [restitch_location $first]
    }
    foreach leaf $leaves {
      set left [dict get $members $leaf]
      while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          set distance [restitch_distance $here [restitch_location [lindex $left $i 0]]]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $unit
        set here [restitch_location [lindex $unit end]]
      }
    }
    incr crossings_after [expr {[llength $leaves] - 1}]
    incr ::restitch_length_before [restitch_chain_length $units]
    incr ::restitch_length_after [restitch_chain_length $order]

    # Stitch in the new order
    set net $chain_in
    set position 0
    foreach unit $order {
      foreach inst $unit {
        set si [$inst findITerm SI]
        set old_driver [restitch_driver [$si getNet]]
        if {$old_driver ne "" && [regexp {^BUF} [[$old_driver getMaster] getName]]} {
          lappend ::restitch_candidates [$old_driver getName]
        }
        $si disconnect
        $si connect $net
        set net [restitch_output_net $block $inst]
        puts $out "$chain\t$position\t[$inst getName]\t$clock"
        incr position
      }
    }
    if {$position != [llength $flops]} {
      utl::error FLW 965 "scan chain $chain: $position flops after the reorder, [llength $flops] before"
    }
    set old_driver [restitch_driver [$out_driver getNet]]
    if {$old_driver ne "" && [regexp {^BUF} [[$old_driver getMaster] getName]]} {
      lappend ::restitch_candidates [$old_driver getName]
    }
    $out_driver disconnect
    $out_driver connect $net
  }
  close $out

  # Buffers that fed a scan input before the reorder and now drive nothing; only these, since the tree
  # builder's dummy loads also drive nothing
  set removed 0
  while {[llength $::restitch_candidates]} {
    set ::restitch_candidates [lassign $::restitch_candidates name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    if {$input_net ne "NULL"} {
      set driver [restitch_driver $input_net]
      if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        lappend ::restitch_candidates [$driver getName]
      }
    }
  }
  return [list $crossings_before $crossings_after $removed]
}
