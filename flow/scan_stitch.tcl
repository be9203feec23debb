# Scan chains stitched by location after global placement
#
# Chains 0 to 14 take the clk registers and chain 15 the ring_clk registers, so no chain mixes domains.
# A synchronizer's stages stay together in order, so a first stage always feeds its own second stage and never
# ends a chain. Each core chain covers one horizontal band, east along its lower half and back west along its
# upper half, so both ends are near the west edge where the scan pins are.

set block [ord::get_db_block]
set core_chains 15
set ring_chain 15

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a clock pin, traced back through buffers, inverters and clock gates to a port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flop feeding a pin, through buffers and inverters
proc source_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by domain
set domain_flops(clk) {}
set domain_flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 977 "[$inst getName] has no location yet, so the chains cannot follow placement"
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk ring_clk}} {
    utl::error FLW 971 "cannot trace the clock of [$inst getName] to clk or ring_clk (found '$port')"
  }
  lappend domain_flops($port) $inst
}

# Stitching units: a synchronizer's stages in order, any other flop alone
proc units_of {flops} {
  set groups [dict create]
  set singles {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*_sync)\.stage} $name -> group]} {
      dict lappend groups $group $inst
    } else {
      lappend singles [list $inst]
    }
  }
  set units $singles
  dict for {group members} $groups {
    # A spare pair has no data link yet: stage 0 goes first
    if {[string match spare_* $group]} {
      lappend units [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
      continue
    }
    set names {}
    foreach inst $members {
      lappend names [$inst getName]
    }
    set next [dict create]
    set heads {}
    foreach inst $members {
      set previous [source_flop [$inst findITerm D]]
      if {$previous in $names} {
        dict set next $previous $inst
      } else {
        lappend heads $inst
      }
    }
    foreach head $heads {
      set unit [list $head]
      set name [$head getName]
      while {[dict exists $next $name]} {
        set inst [dict get $next $name]
        lappend unit $inst
        set name [$inst getName]
      }
      if {[llength $unit] < 2} {
        utl::error FLW 972 "synchronizer stage [$head getName] has no following stage"
      }
      lappend units $unit
    }
  }
  return $units
}

proc unit_xy {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Out along the lower half of a band, back along the upper half
proc band_order {units} {
  set keyed {}
  foreach unit $units {
    lassign [unit_xy $unit] x y
    lappend keyed [list $x $y $unit]
  }
  set by_y [lsort -integer -index 1 $keyed]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $by_y $half end]]
  set order {}
  foreach item [concat $lower $upper] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc unit_size {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Core bands by flop count, south to north
set core_units {}
foreach unit [units_of $domain_flops(clk)] {
  lassign [unit_xy $unit] x y
  lappend core_units [list $y $unit]
}
set core_units [lsort -integer -index 0 $core_units]
set total [llength $domain_flops(clk)]
set chain 0
set band {}
set taken 0
foreach item $core_units {
  set unit [lindex $item 1]
  lappend band $unit
  incr taken [llength $unit]
  if {$chain < $core_chains - 1 && $taken >= ($chain + 1) * $total / double($core_chains)} {
    set chain_units($chain) [band_order $band]
    incr chain
    set band {}
  }
}
set chain_units($chain) [band_order $band]
if {$chain != $core_chains - 1} {
  utl::error FLW 973 "core flops filled only [expr {$chain + 1}] chains"
}
set chain_units($ring_chain) [band_order [units_of $domain_flops(ring_clk)]]

# Port nets
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 974 "no port $name"
  }
  return $bterm
}

set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "# chain\tposition\tinstance\tclock (written by flow/scan_stitch.tcl)"

for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set scan_in [port_net $block "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set position 0
  foreach unit $chain_units($chain) {
    foreach inst $unit {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $output connect $net
      }
      puts $report "$chain\t$position\t[$inst getName]\t$clock"
      incr position
    }
  }

  # scan_out leaves its tie-off for the last flop
  set scan_out [port_net $block "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 975 "scan_out\[$chain\] would share a net with another port"
  }
  $scan_out connect $net
  puts "Scan chain $chain ($clock): $position flops"
}
close $report

# A buffer at every scan port, since the flow buffered its ports before the stitch wired these
source [file join [file dirname [info script]] scan_ports.tcl]
puts "Scan ports: [buffer_scan_ports $block] buffers added"

# Every scan data pin is now driven and timed
if {![check_setup -verbose]} {
  utl::error FLW 976 "check_setup found unconstrained or unclocked logic after stitching"
}
