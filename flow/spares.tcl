# Spare cells for metal-only changes, placed once global placement has put the logic (flow/place_post.tcl)
#
# Every spare is a generic cell with its inputs on a tie cell and its output open, so the base keeps its
# function. Gates and tie cells are dont_touch, so repair leaves them alone. Flops are not, because the
# tree builder stops on a dont_touch sink (ODB-0370). They come in pairs named like a synchronizer, so the
# scan stitch keeps each pair together and a pair can become a synchronizer without a first stage ending a
# chain. Each spare flop takes its clock from the ungated root net of its domain, so the tree builder hangs
# it on a free leaf. doc/plan.rst (Spare cells) derives the regions and counts.

set block [ord::get_db_block]
set ::spare_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Kinds
set ::spare_master(NAND2) NAND2x1_ASAP7_75t_SL
set ::spare_master(NOR2) NOR2x1_ASAP7_75t_SL
set ::spare_master(AND2) AND2x2_ASAP7_75t_SL
set ::spare_master(OR2) OR2x2_ASAP7_75t_SL
set ::spare_master(AO21) AO21x1_ASAP7_75t_SL
set ::spare_master(AO22) AO22x1_ASAP7_75t_SL
set ::spare_master(OA21) OA21x2_ASAP7_75t_SL
set ::spare_master(INV) INVx2_ASAP7_75t_SL
set ::spare_master(BUF) BUFx2_ASAP7_75t_SL
set ::spare_master(BUF4) BUFx4_ASAP7_75t_SL
set ::spare_master(HOLD) HB4xp67_ASAP7_75t_R
set ::spare_master(FLOP) SDFHx1_ASAP7_75t_L
set ::spare_master(TIE) TIELOx1_ASAP7_75t_L
set ::spare_cells_per_tie 6

# Regions: name, anchor (registers whose centre the spares surround), clock of the flops, then kind and count.
# FLOP counts pairs. Each region holds at least twice what the change order takes there: the spine-side
# forcing of a lane (15 gates), the peeling engine's forced prior (11 gates, where the prior's logic lies),
# the ring-side control bit with its read-back (7 gates and a flop), and the synchronizer with the
# buffers that carry its output away (7 gates and two flops).
set spare_regions {}
for {set lane 0} {$lane < 8} {incr lane} {
  set bits {}
  for {set bit 0} {$bit < 13} {incr bit} {
    lappend bits [expr {16 * $lane + $bit}]
  }
  lappend spare_regions [list lane$lane [format {u_array\.u_xbar_wr\.entry_q\\\[(%s)\\\]} [join $bits |]] clk \
    {NAND2 2 NOR2 2 AND2 4 OR2 2 AO21 18 INV 2 BUF 2 HOLD 2}]
}
lappend spare_regions {prior {u_ctrl\.win_prior\\\[} clk {AND2 24 OR2 6 INV 4 BUF4 4 HOLD 2}}
lappend spare_regions {ring {u_ring\.ctrl_load} ring_clk {FLOP 2 AND2 4 NOR2 4 OR2 4 AO21 4 NAND2 4 INV 4 BUF 2 HOLD 8}}
lappend spare_regions {ctrl {u_ctrl\.state\\\[} clk {FLOP 2 AO22 2 AO21 2 NAND2 2 NOR2 2 INV 8 BUF4 4 HOLD 8}}

# Reserve for changes that nobody foresees: a grid of small groups over the core, each near the middle of
# its tile and clear of the macros
set reserve_kinds {FLOP 1 NAND2 2 NOR2 2 AND2 2 OR2 2 AO21 2 AO22 2 OA21 2 INV 2 BUF 2 HOLD 2}
set reserve_columns 5
set reserve_rows 4

proc spare_centre {block pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp "^$pattern" [$inst getName]]} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 990 "no instance matches the spare anchor $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Clocks: the ports' own nets, which no clock gate has divided. A caller on a database with a built tree
# names leaf nets instead, in ::spare_clock_nets.
foreach domain {clk ring_clk} {
  if {[info exists ::spare_clock_nets]} {
    set ::spare_clock($domain) [dict get $::spare_clock_nets $domain]
    continue
  }
  set ::spare_clock($domain) [[$block findBTerm $domain] getNet]
  set sinks 0
  foreach iterm [$::spare_clock($domain) getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    utl::error FLW 991 "the $domain port's net reaches no register directly"
  }
}
set ::spare_scan_enable [[$block findBTerm scan_en] getNet]

# Places: around the anchor, one step of a square spiral per cell, so the legalizer only spreads them
proc spare_place {inst centre index} {
  set step [expr {6 * $::spare_site_width}]
  set ring [expr {int(ceil((sqrt($index + 1) - 1) / 2))}]
  set side [expr {2 * $ring}]
  set offset [expr {$index - (($side - 1) * ($side - 1))}]
  if {$ring == 0} {
    set dx 0
    set dy 0
  } elseif {$offset < $side} {
    set dx $ring
    set dy [expr {$offset - $ring + 1}]
  } elseif {$offset < 2 * $side} {
    set dx [expr {$ring - ($offset - $side) - 1}]
    set dy $ring
  } elseif {$offset < 3 * $side} {
    set dx [expr {-$ring}]
    set dy [expr {$ring - ($offset - 2 * $side) - 1}]
  } else {
    set dx [expr {-$ring + ($offset - 3 * $side) + 1}]
    set dy [expr {-$ring}]
  }
  $inst setLocation [expr {[lindex $centre 0] + $dx * $step}] [expr {[lindex $centre 1] + $dy * $::spare_row_height}]
  $inst setPlacementStatus PLACED
}

set ::spare_instances {}
set ::spare_tie_nets {}
set ::spare_counts [dict create]

proc spare_tie {block region number} {
  set tie [odb::dbInst_create $block [$::spare_db findMaster $::spare_master(TIE)] "spare_${region}_tie_$number"]
  set net [odb::dbNet_create $block "spare_${region}_tie_$number"]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  lappend ::spare_tie_nets $net
  lappend ::spare_instances $tie
  return [list $tie $net]
}

proc spare_region {block region centre domain kinds} {
  set index 0
  set ties 0
  set on_tie $::spare_cells_per_tie
  set tie_net ""
  foreach {kind count} $kinds {
    for {set n 0} {$n < $count} {incr n} {
      if {$on_tie == $::spare_cells_per_tie} {
        lassign [spare_tie $block $region $ties] tie tie_net
        spare_place $tie $centre $index
        incr index
        incr ties
        set on_tie 0
      }
      incr on_tie
      if {$kind eq "FLOP"} {
        set members {}
        foreach stage {0 1} {
          set name "spare_${region}_${n}_sync.stage\\\[$stage\\\]"
          set flop [odb::dbInst_create $block [$::spare_db findMaster $::spare_master(FLOP)] $name]
          [$flop findITerm D] connect $tie_net
          [$flop findITerm CLK] connect $::spare_clock($domain)
          [$flop findITerm SE] connect $::spare_scan_enable
          spare_place $flop $centre $index
          incr index
          lappend ::spare_instances $flop
        }
        dict incr ::spare_counts FLOP 2
        continue
      }
      set inst [odb::dbInst_create $block [$::spare_db findMaster $::spare_master($kind)] "spare_${region}_${kind}_$n"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      spare_place $inst $centre $index
      incr index
      lappend ::spare_instances $inst
      dict incr ::spare_counts $kind
    }
  }
}

foreach entry $spare_regions {
  lassign $entry region pattern domain kinds
  spare_region $block $region [spare_centre $block $pattern] $domain $kinds
}

# Reserve groups: the free place nearest each tile's centre, at least 5 um from any macro
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {5 * $dbu}]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc spare_on_macro {x y macros} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set group 0
for {set column 0} {$column < $reserve_columns} {incr column} {
  for {set row 0} {$row < $reserve_rows} {incr row} {
    set x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $reserve_columns)}]
    set y [expr {[$core yMin] + ([$core dy] * (2 * $row + 1)) / (2 * $reserve_rows)}]
    set step [expr {5 * $dbu}]
    set found 0
    for {set radius 0} {$radius <= 8 && !$found} {incr radius} {
      for {set dx -$radius} {$dx <= $radius && !$found} {incr dx} {
        foreach dy [list [expr {-$radius + abs($dx)}] [expr {$radius - abs($dx)}]] {
          set try_x [expr {$x + $dx * $step}]
          set try_y [expr {$y + $dy * $step}]
          if {![spare_on_macro $try_x $try_y $macros] && $try_x > [$core xMin] && $try_x < [$core xMax]
              && $try_y > [$core yMin] && $try_y < [$core yMax]} {
            set x $try_x
            set y $try_y
            set found 1
            break
          }
        }
      }
    }
    if {!$found} {
      utl::error FLW 993 "reserve group $group has no place within 40 um of its tile's centre clear of the macros"
    }
    spare_region $block reserve$group [list $x $y] clk $reserve_kinds
    incr group
  }
}

# Repair must not buffer the tie nets either
foreach net $::spare_tie_nets {
  $net setDoNotTouch 1
}

set summary {}
dict for {kind count} $::spare_counts {
  lappend summary "$count $kind"
}
puts "Spares: [llength $::spare_instances] cells, tie cells included ([join $summary {, }])"
